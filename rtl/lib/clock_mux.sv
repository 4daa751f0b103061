// Functional or scan clock selection at a clock tree root.
`default_nettype none

module clock_mux (
    input  wire clk_functional,
    input  wire clk_scan,
    input  wire select_scan,
    output wire clk_out
);

    sg13g2_mux2_2 u_mux (
        .X(clk_out),
        .A0(clk_functional),
        .A1(clk_scan),
        .S(select_scan)
    );

endmodule

`default_nettype wire
