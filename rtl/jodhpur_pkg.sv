// Sizes and codes shared by the straw-group partition and the top level.
package jodhpur_pkg;

  // GROUPS AND STRAWS
  localparam int STRAWS_PER_GROUP = 12;
  localparam int GROUPS = 4;
  localparam int BINS_PER_ROW = 8;
  localparam int BITS_PER_STRAW = BINS_PER_ROW + 1;          // eight bins, then the HT bit
  localparam int HIT_BITS = STRAWS_PER_GROUP * BITS_PER_STRAW;
  localparam int WINDOW_ROWS = 3;
  localparam int ROW_BITS = 8;

  // RING WORDS
  localparam int RING_MACROS = 4;
  localparam int RING_WIDE_BITS = 32;
  localparam int RING_NARROW_BITS = 16;
  localparam int RING_BITS = 3 * RING_WIDE_BITS + RING_NARROW_BITS;

  // RECORDS
  localparam int EDGE_BITS = 5;
  localparam int RECORD_BITS = 2 * EDGE_BITS + WINDOW_ROWS;
  localparam int STRAW_NUMBER_BITS = 4;
  localparam int ENTRY_BITS = STRAW_NUMBER_BITS + RECORD_BITS;
  localparam logic [EDGE_BITS-1:0] NO_EDGE = 5'd31;

  // GROUP BLOCK
  localparam int WORD_BITS = 32;
  localparam int WORD_COUNT_BITS = 3;
  localparam int HIT_COUNT_BITS = 4;
  localparam int DENSE_BITS = STRAWS_PER_GROUP * RECORD_BITS;
  localparam int DATA_WORDS_MAX = (DENSE_BITS + WORD_BITS - 1) / WORD_BITS;
  localparam int STREAM_BITS = DATA_WORDS_MAX * WORD_BITS;
  localparam int SPARSE_HITS_MAX = (DENSE_BITS - 1) / ENTRY_BITS;    // sparse only while shorter than dense
  localparam int GROUP_WORDS_MAX = DATA_WORDS_MAX + 1;
  localparam int FRAME_WORDS_MAX = GROUPS * GROUP_WORDS_MAX + 2;
  localparam int WINDOW_INTERVAL = 6;

  // FORMAT CODES
  localparam logic [1:0] CONFIG_FORMAT_DENSE = 2'd1;
  localparam logic [1:0] CONFIG_FORMAT_HEADER_ONLY = 2'd2;         // 0 and 3 select automatic
  localparam logic [1:0] BLOCK_FORMAT_NONE = 2'b00;
  localparam logic [1:0] BLOCK_FORMAT_SPARSE = 2'b01;
  localparam logic [1:0] BLOCK_FORMAT_DENSE = 2'b10;

endpackage
