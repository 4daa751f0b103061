// Two copies of a hardened block under a small top, for the flat timing script.
module flat_wrapper (clk, reset, req_val, req_msg, resp_rdy, req_rdy, resp_val, resp_msg);
  input clk;
  input reset;
  input req_val;
  input [31:0] req_msg;
  input resp_rdy;
  output req_rdy;
  output resp_val;
  output [15:0] resp_msg;

  wire ready0, ready1, valid1;
  wire [15:0] unused1;

  gcd u_block0 (.clk(clk), .reset(reset), .req_val(req_val), .req_msg(req_msg), .resp_rdy(resp_rdy),
                .req_rdy(ready0), .resp_val(resp_val), .resp_msg(resp_msg));
  gcd u_block1 (.clk(clk), .reset(reset), .req_val(req_val), .req_msg(req_msg), .resp_rdy(resp_rdy),
                .req_rdy(ready1), .resp_val(valid1), .resp_msg(unused1));
  sg13g2_and2_1 ready_join (.A(ready0), .B(ready1), .X(req_rdy));
endmodule
