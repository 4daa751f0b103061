// Output register of the group block port.
module group_output
  import jodhpur_pkg::*;
(
  input  wire                  clk_core,
  input  wire                  core_reset_n,
  input  wire                  scan_enable,
  input  wire                  emit_valid,
  input  wire                  emit_last,
  input  wire  [WORD_BITS-1:0] emit_word,
  output logic                 group_valid,
  output logic                 group_last,
  output logic [WORD_BITS-1:0] group_data
);

  logic output_enable;
  logic clk_output;

  // The register changes while a block is emitted and at the edge after it, which clears it.
  assign output_enable = emit_valid | group_valid;

  clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (output_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_output)
  );

  // Data are held at zero between blocks, because the block register has no reset and is unknown
  // before the first window.
  always_ff @(posedge clk_output or negedge core_reset_n) begin
    if (!core_reset_n) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      group_data <= '0;
    end else begin
      group_valid <= emit_valid;
      group_last <= emit_last;
      if (emit_valid) begin
        group_data <= emit_word;
      end else begin
        group_data <= '0;
      end
    end
  end

endmodule
