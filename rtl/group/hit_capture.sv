// Input register and parity generation for the ring writes.
module hit_capture
  import jodhpur_pkg::*;
(
  input  wire                  clk_bx,
  input  wire                  bx_reset_n,
  input  wire  [HIT_BITS-1:0]  hit_data,
  input  wire  [ROW_BITS-1:0]  crossing_row,
  output logic                 write_enable,
  output logic [ROW_BITS-1:0]  write_address,
  output logic [RING_BITS-1:0] write_data
);

  localparam int WIDE_DATA_BITS = RING_WIDE_BITS - 1;
  localparam int NARROW_DATA_BITS = HIT_BITS - 3 * WIDE_DATA_BITS;

  logic [HIT_BITS-1:0] hits;

  // INPUT REGISTER
  always_ff @(posedge clk_bx) begin
    hits <= hit_data;
    write_address <= crossing_row;
  end

  // Writes stay off while the domain is in reset, because the ring keeps its rows across a reset.
  always_ff @(posedge clk_bx or negedge bx_reset_n) begin
    if (!bx_reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b1;
    end
  end

  // WORDS WITH EVEN PARITY
  for (genvar m = 0; m < 3; m++) begin : g_wide
    assign write_data[RING_WIDE_BITS*m +: WIDE_DATA_BITS] = hits[WIDE_DATA_BITS*m +: WIDE_DATA_BITS];
    assign write_data[RING_WIDE_BITS*m + WIDE_DATA_BITS] = ^hits[WIDE_DATA_BITS*m +: WIDE_DATA_BITS];
  end

  assign write_data[3*RING_WIDE_BITS +: NARROW_DATA_BITS] = hits[3*WIDE_DATA_BITS +: NARROW_DATA_BITS];
  assign write_data[RING_BITS-1] = ^hits[3*WIDE_DATA_BITS +: NARROW_DATA_BITS];

endmodule
