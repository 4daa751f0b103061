// Leading and trailing edges, HT bits and hit counts of a window.
module edge_finder
  import jodhpur_pkg::*;
(
  input  wire                                         clk_core,
  input  wire                                         core_reset_n,
  input  wire                                         scan_enable,
  input  wire  [HIT_BITS-1:0]                         row_hits,
  input  wire                                         row_valid,
  input  wire                                         window_valid,
  input  wire  [STRAWS_PER_GROUP-1:0]                 window_mask,
  output logic                                        record_valid,
  output logic [STRAWS_PER_GROUP*RECORD_BITS-1:0]     records,
  output logic [STRAWS_PER_GROUP-1:0]                 hit_map,
  output logic [HIT_COUNT_BITS-1:0]                   hit_count,
  output logic [STRAWS_PER_GROUP*HIT_COUNT_BITS-1:0]  skip_count
);

  localparam int BIN_INDEX_BITS = 3;
  localparam int CODE_BITS = 2 * BIN_INDEX_BITS + 2;

  logic [STRAWS_PER_GROUP*CODE_BITS-1:0]              new_code;                 // HT, any bin, lowest, highest
  logic [STRAWS_PER_GROUP*CODE_BITS-1:0]              row_code [WINDOW_ROWS];   // index 0 is row t
  logic [STRAWS_PER_GROUP-1:0]                        next_hit;
  logic [STRAWS_PER_GROUP*RECORD_BITS-1:0]            next_record;
  logic [HIT_COUNT_BITS-1:0]                          next_count;
  logic [STRAWS_PER_GROUP*HIT_COUNT_BITS-1:0]         next_skip;
  logic [WINDOW_ROWS-1:0]                             row_history;              // row_valid one to three edges ago
  logic                                               rows_enable;
  logic                                               records_enable;
  logic                                               clk_rows;
  logic                                               clk_records;

  function automatic logic [BIN_INDEX_BITS-1:0] lowest_bin(input logic [BINS_PER_ROW-1:0] row_bins);
    lowest_bin = '0;
    for (int b = BINS_PER_ROW - 1; b >= 0; b--) begin
      if (row_bins[b]) begin
        lowest_bin = BIN_INDEX_BITS'(b);
      end
    end
  endfunction

  function automatic logic [BIN_INDEX_BITS-1:0] highest_bin(input logic [BINS_PER_ROW-1:0] row_bins);
    highest_bin = '0;
    for (int b = 0; b < BINS_PER_ROW; b++) begin
      if (row_bins[b]) begin
        highest_bin = BIN_INDEX_BITS'(b);
      end
    end
  endfunction

  // CLOCK GATES
  // Rows enter the codes at the three edges with row_valid high and reach their places two edges
  // later, so the codes change only at those five edges and the outputs one edge after the codes.
  always_ff @(posedge clk_core) begin
    row_history <= {row_history[WINDOW_ROWS-2:0], row_valid};
  end

  assign rows_enable = row_valid | row_history[0] | row_history[1];
  assign records_enable = |row_history;

  clock_gate u_gate_rows (
    .clk         (clk_core),
    .enable      (rows_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_rows)
  );

  clock_gate u_gate_records (
    .clk         (clk_core),
    .enable      (records_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_records)
  );

  // ROW ENCODER
  for (genvar s = 0; s < STRAWS_PER_GROUP; s++) begin : g_encode
    logic [BINS_PER_ROW-1:0] row_bins;

    assign row_bins = row_hits[BITS_PER_STRAW*s +: BINS_PER_ROW];
    assign new_code[CODE_BITS*s +: CODE_BITS] = {row_hits[BITS_PER_STRAW*s + BINS_PER_ROW], |row_bins, lowest_bin(row_bins), highest_bin(row_bins)};
  end

  // The rows arrive one a cycle, so one encoder serves all three and its codes shift down.
  always_ff @(posedge clk_rows) begin
    for (int r = 0; r < WINDOW_ROWS - 1; r++) begin
      row_code[r] <= row_code[r+1];
    end
    row_code[WINDOW_ROWS-1] <= new_code;
  end

  // EDGES OF THE WINDOW
  for (genvar s = 0; s < STRAWS_PER_GROUP; s++) begin : g_straw
    logic [WINDOW_ROWS-1:0]                 row_ht;
    logic [WINDOW_ROWS-1:0]                 row_any;
    logic [WINDOW_ROWS*BIN_INDEX_BITS-1:0]  row_first;
    logic [WINDOW_ROWS*BIN_INDEX_BITS-1:0]  row_last;
    logic [EDGE_BITS-1:0]                   first_edge;
    logic [EDGE_BITS-1:0]                   last_edge;

    for (genvar r = 0; r < WINDOW_ROWS; r++) begin : g_row
      assign {row_ht[r], row_any[r], row_first[BIN_INDEX_BITS*r +: BIN_INDEX_BITS], row_last[BIN_INDEX_BITS*r +: BIN_INDEX_BITS]} = row_code[r][CODE_BITS*s +: CODE_BITS];
    end

    always_comb begin
      first_edge = NO_EDGE;
      for (int r = WINDOW_ROWS - 1; r >= 0; r--) begin
        if (row_any[r]) begin
          first_edge = {2'(r), row_first[BIN_INDEX_BITS*r +: BIN_INDEX_BITS]};
        end
      end
    end

    always_comb begin
      last_edge = NO_EDGE;
      for (int r = 0; r < WINDOW_ROWS; r++) begin
        if (row_any[r]) begin
          last_edge = {2'(r), row_last[BIN_INDEX_BITS*r +: BIN_INDEX_BITS]};
        end
      end
    end

    assign next_hit[s] = (|row_any) & ~window_mask[s];
    assign next_record[RECORD_BITS*s +: RECORD_BITS] = next_hit[s] ? {first_edge, last_edge, row_ht} : {NO_EDGE, NO_EDGE, {WINDOW_ROWS{1'b0}}};
  end

  // HIT COUNTS
  always_comb begin
    next_count = '0;
    for (int s = 0; s < STRAWS_PER_GROUP; s++) begin
      next_skip[HIT_COUNT_BITS*s +: HIT_COUNT_BITS] = HIT_COUNT_BITS'(s) - next_count;
      next_count = next_count + HIT_COUNT_BITS'(next_hit[s]);
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk_records) begin
    records <= next_record;
    hit_map <= next_hit;
    hit_count <= next_count;
    skip_count <= next_skip;
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= window_valid;
    end
  end

endmodule
