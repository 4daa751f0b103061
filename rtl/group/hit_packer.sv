// Format choice, sparse compaction and word sequencing of a group block.
module hit_packer
  import jodhpur_pkg::*;
(
  input  wire                                              clk_core,
  input  wire                                              core_reset_n,
  input  wire                                              scan_enable,
  input  wire                                              record_valid,
  input  wire  [STRAWS_PER_GROUP*RECORD_BITS-1:0]          records,
  input  wire  [STRAWS_PER_GROUP-1:0]                      hit_map,
  input  wire  [HIT_COUNT_BITS-1:0]                        hit_count,
  input  wire  [STRAWS_PER_GROUP*HIT_COUNT_BITS-1:0]       skip_count,
  input  wire  [ROW_BITS-1:0]                              window_row,
  input  wire  [1:0]                                       window_format,
  input  wire  [WINDOW_ROWS-1:0]                           window_parity_error,
  output logic                                             emit_valid,
  output logic                                             emit_last,
  output logic [WORD_BITS-1:0]                             emit_word
);

  localparam int LANE_BITS = HIT_COUNT_BITS + ENTRY_BITS;
  localparam int BLOCK_BITS = WORD_BITS + STREAM_BITS;
  localparam int BLOCK_WORDS = BLOCK_BITS / WORD_BITS;

  logic                                                    automatic_format;
  logic                                                    use_dense;
  logic                                                    use_sparse;
  logic [WORD_COUNT_BITS-1:0]                              sparse_words;
  logic [WORD_COUNT_BITS-1:0]                              data_words;
  logic [1:0]                                              block_format;
  logic [WORD_BITS-1:0]                                    header;
  logic [STRAWS_PER_GROUP*LANE_BITS-1:0]                   lane [HIT_COUNT_BITS+1];
  logic [STREAM_BITS-1:0]                                  sparse_stream;
  logic [STREAM_BITS-1:0]                                  dense_stream;
  logic [BLOCK_BITS-1:0]                                   block;
  logic                                                    emitting;
  logic [WORD_COUNT_BITS-1:0]                              words_left;
  logic [BLOCK_WORDS-1:0]                                  load_history;     // bit i: loaded i+1 edges ago
  logic                                                    block_enable;
  logic                                                    clk_block;

  // FORMAT CHOICE
  assign automatic_format = (window_format != CONFIG_FORMAT_DENSE) && (window_format != CONFIG_FORMAT_HEADER_ONLY);
  assign use_dense = (window_format == CONFIG_FORMAT_DENSE) || (automatic_format && (int'(hit_count) > SPARSE_HITS_MAX));
  assign use_sparse = automatic_format && (hit_count != '0) && (int'(hit_count) <= SPARSE_HITS_MAX);
  assign sparse_words = WORD_COUNT_BITS'((ENTRY_BITS * int'(hit_count) + WORD_BITS - 1) / WORD_BITS);

  always_comb begin
    if (use_dense) begin
      data_words = WORD_COUNT_BITS'(DATA_WORDS_MAX);
      block_format = BLOCK_FORMAT_DENSE;
    end else if (use_sparse) begin
      data_words = sparse_words;
      block_format = BLOCK_FORMAT_SPARSE;
    end else begin
      data_words = '0;
      block_format = BLOCK_FORMAT_NONE;
    end
  end

  assign header = {data_words, block_format, window_parity_error, hit_count, window_row, hit_map};

  // SPARSE COMPACTION
  // A hit straw moves down by its count of empty straws below, one bit of the count per level, least
  // significant first. Moves in that order never collide, so every lane is an AND-OR of two lanes.
  for (genvar s = 0; s < STRAWS_PER_GROUP; s++) begin : g_entry
    assign lane[0][LANE_BITS*s +: LANE_BITS] = hit_map[s] ? {skip_count[HIT_COUNT_BITS*s +: HIT_COUNT_BITS], STRAW_NUMBER_BITS'(s), records[RECORD_BITS*s +: RECORD_BITS]} : '0;
  end

  for (genvar j = 0; j < HIT_COUNT_BITS; j++) begin : g_level
    for (genvar p = 0; p < STRAWS_PER_GROUP; p++) begin : g_lane
      logic [LANE_BITS-1:0] own;
      logic [LANE_BITS-1:0] arriving;

      assign own = lane[j][LANE_BITS*p +: LANE_BITS];
      if (p + (1 << j) < STRAWS_PER_GROUP) begin : g_upper
        logic [LANE_BITS-1:0] upper;

        assign upper = lane[j][LANE_BITS*(p + (1 << j)) +: LANE_BITS];
        assign arriving = upper[ENTRY_BITS+j] ? upper : '0;
      end else begin : g_top
        assign arriving = '0;
      end
      assign lane[j+1][LANE_BITS*p +: LANE_BITS] = (own[ENTRY_BITS+j] ? '0 : own) | arriving;
    end
  end

  // STREAMS
  for (genvar i = 0; i < SPARSE_HITS_MAX; i++) begin : g_sparse
    assign sparse_stream[STREAM_BITS-1-ENTRY_BITS*i -: ENTRY_BITS] = lane[HIT_COUNT_BITS][LANE_BITS*i +: ENTRY_BITS];
  end
  assign sparse_stream[STREAM_BITS-1-ENTRY_BITS*SPARSE_HITS_MAX:0] = '0;

  for (genvar s = 0; s < STRAWS_PER_GROUP; s++) begin : g_dense
    assign dense_stream[STREAM_BITS-1-RECORD_BITS*s -: RECORD_BITS] = records[RECORD_BITS*s +: RECORD_BITS];
  end
  assign dense_stream[STREAM_BITS-1-DENSE_BITS:0] = '0;

  // CLOCK GATE
  // The block needs its load edge and the six shifts after it, because it is zero once every
  // loaded word has left. The history has no reset, so that a block cut off by a core reset still
  // shifts out as on the free clock.
  always_ff @(posedge clk_core) begin
    load_history <= {load_history[BLOCK_WORDS-2:0], record_valid};
  end

  assign block_enable = record_valid | (|load_history);

  clock_gate u_gate_block (
    .clk         (clk_core),
    .enable      (block_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_block)
  );

  // BLOCK REGISTER
  // The block is loaded whole and shifted up a word a cycle. Zeros fill from below, so the register
  // stops toggling once the block is out.
  always_ff @(posedge clk_block) begin
    if (record_valid) begin
      if (use_dense) begin
        block <= {header, dense_stream};
      end else begin
        block <= {header, sparse_stream};
      end
    end else begin
      block <= {block[BLOCK_BITS-WORD_BITS-1:0], {WORD_BITS{1'b0}}};
    end
  end

  // WORD COUNT
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      emitting <= 1'b0;
      words_left <= '0;
    end else if (record_valid) begin
      emitting <= 1'b1;
      words_left <= data_words;
    end else if (emitting) begin
      if (words_left == '0) begin
        emitting <= 1'b0;
      end else begin
        words_left <= words_left - 1'b1;
      end
    end
  end

  assign emit_valid = emitting;
  assign emit_last = emitting && (words_left == '0);
  assign emit_word = block[BLOCK_BITS-1 -: WORD_BITS];

endmodule
