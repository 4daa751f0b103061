// Straw-group partition with its latency ring and window pipeline.
module straw_group
  import jodhpur_pkg::*;
(
  input  wire                          clk_core,
  input  wire                          clk_bx,
  input  wire                          core_reset_n,
  input  wire                          bx_reset_n,
  input  wire  [HIT_BITS-1:0]          hit_data,
  input  wire  [ROW_BITS-1:0]          crossing_row,
  input  wire                          trigger_valid,
  input  wire  [ROW_BITS-1:0]          trigger_row,
  output wire                          trigger_ready,
  output wire                          group_valid,
  output wire                          group_last,
  output wire  [WORD_BITS-1:0]         group_data,
  input  wire  [STRAWS_PER_GROUP-1:0]  config_straw_mask,
  input  wire  [1:0]                   config_format,
  input  wire                          scan_enable,
  input  wire  [2:0]                   scan_in,
  output wire  [2:0]                   scan_out
);

  logic                                              write_enable;
  logic [ROW_BITS-1:0]                               write_address;
  logic [RING_BITS-1:0]                              write_data;
  logic                                              read_enable;
  logic [ROW_BITS-1:0]                               read_address;
  logic [RING_BITS-1:0]                              read_data;
  logic [HIT_BITS-1:0]                               row_hits;
  logic                                              row_valid;
  logic                                              window_valid;
  logic [ROW_BITS-1:0]                               window_row;
  logic [STRAWS_PER_GROUP-1:0]                       window_mask;
  logic [1:0]                                        window_format;
  logic [WINDOW_ROWS-1:0]                            window_parity_error;
  logic                                              record_valid;
  logic [STRAWS_PER_GROUP*RECORD_BITS-1:0]           records;
  logic [STRAWS_PER_GROUP-1:0]                       hit_map;
  logic [HIT_COUNT_BITS-1:0]                         hit_count;
  logic [STRAWS_PER_GROUP*HIT_COUNT_BITS-1:0]        skip_count;
  logic                                              emit_valid;
  logic                                              emit_last;
  logic [WORD_BITS-1:0]                              emit_word;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // CLK_BX SIDE
  hit_capture u_hit_capture (
    .clk_bx        (clk_bx),
    .bx_reset_n    (bx_reset_n),
    .hit_data      (hit_data),
    .crossing_row  (crossing_row),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  latency_ring u_latency_ring (
    .clk_bx        (clk_bx),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .clk_core      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // CLK_CORE SIDE
  window_reader u_window_reader (
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .trigger_valid       (trigger_valid),
    .trigger_row         (trigger_row),
    .config_straw_mask   (config_straw_mask),
    .config_format       (config_format),
    .scan_enable         (scan_enable),
    .trigger_ready       (trigger_ready),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .row_hits            (row_hits),
    .row_valid           (row_valid),
    .window_valid        (window_valid),
    .window_row          (window_row),
    .window_mask         (window_mask),
    .window_format       (window_format),
    .window_parity_error (window_parity_error)
  );

  edge_finder u_edge_finder (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_enable  (scan_enable),
    .row_hits     (row_hits),
    .row_valid    (row_valid),
    .window_valid (window_valid),
    .window_mask  (window_mask),
    .record_valid (record_valid),
    .records      (records),
    .hit_map      (hit_map),
    .hit_count    (hit_count),
    .skip_count   (skip_count)
  );

  hit_packer u_hit_packer (
    .clk_core            (clk_core),
    .core_reset_n        (core_reset_n),
    .scan_enable         (scan_enable),
    .record_valid        (record_valid),
    .records             (records),
    .hit_map             (hit_map),
    .hit_count           (hit_count),
    .skip_count          (skip_count),
    .window_row          (window_row),
    .window_format       (window_format),
    .window_parity_error (window_parity_error),
    .emit_valid          (emit_valid),
    .emit_last           (emit_last),
    .emit_word           (emit_word)
  );

  group_output u_group_output (
    .clk_core     (clk_core),
    .core_reset_n (core_reset_n),
    .scan_enable  (scan_enable),
    .emit_valid   (emit_valid),
    .emit_last    (emit_last),
    .emit_word    (emit_word),
    .group_valid  (group_valid),
    .group_last   (group_last),
    .group_data   (group_data)
  );

endmodule
