// Kit buffer giving a fixed pin for a generated clock.
`default_nettype none

module clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_buf_2 u_clk_up_buffer (
        .X(clk_out),
        .A(clk_in)
    );

endmodule

`default_nettype wire
