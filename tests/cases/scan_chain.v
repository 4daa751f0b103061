// Two short scan chains of kit flops, one behind a clock buffer and a clock gate.
module scan_chain (clk_core, clk_bx, core_reset_n, bx_reset_n, scan_enable, data_in, data_out, scan_in, scan_out);
  input clk_core;
  input clk_bx;
  input core_reset_n;
  input bx_reset_n;
  input scan_enable;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire bx_q0, bx_q1, bx_q2;
  wire core_clock_buffered, core_clock_gated, shift_delayed;
  wire core_q0, core_q1, core_q2, core_q3;

  // CHAIN 0, CLK_BX
  sg13g2_sdfrbpq_1 bx_flop0 (.CLK(clk_bx), .D(data_in), .RESET_B(bx_reset_n), .SCD(scan_in[0]), .SCE(scan_enable), .Q(bx_q0));
  sg13g2_sdfrbpq_1 bx_flop1 (.CLK(clk_bx), .D(bx_q0), .RESET_B(bx_reset_n), .SCD(bx_q0), .SCE(scan_enable), .Q(bx_q1));
  sg13g2_sdfrbpq_1 bx_flop2 (.CLK(clk_bx), .D(bx_q1), .RESET_B(bx_reset_n), .SCD(bx_q1), .SCE(scan_enable), .Q(bx_q2));
  assign scan_out[0] = bx_q2;

  // CHAIN 1, CLK_CORE
  sg13g2_buf_1 core_clock_buffer (.A(clk_core), .X(core_clock_buffered));
  sg13g2_slgcp_1 core_clock_gate (.CLK(core_clock_buffered), .GATE(1'b0), .SCE(scan_enable), .GCLK(core_clock_gated));
  sg13g2_sdfrbpq_1 core_flop0 (.CLK(core_clock_buffered), .D(data_in), .RESET_B(core_reset_n), .SCD(scan_in[1]), .SCE(scan_enable), .Q(core_q0));
  sg13g2_sdfrbpq_1 core_flop1 (.CLK(core_clock_gated), .D(core_q0), .RESET_B(core_reset_n), .SCD(core_q0), .SCE(scan_enable), .Q(core_q1));
  sg13g2_dlygate4sd3_1 hold1 (.A(core_q1), .X(shift_delayed));
  sg13g2_sdfrbpq_1 core_flop2 (.CLK(core_clock_buffered), .D(core_q1), .RESET_B(core_reset_n), .SCD(shift_delayed), .SCE(scan_enable), .Q(core_q2));
  sg13g2_sdfrbpq_1 core_flop3 (.CLK(clk_core), .D(core_q2), .RESET_B(core_reset_n), .SCD(core_q2), .SCE(scan_enable), .Q(core_q3));
  assign scan_out[1] = core_q3;
  assign data_out = core_q3;
endmodule
