// Models of the kit cells that the RTL instantiates, from their Liberty functions.
`timescale 1ns/1ps
`default_nettype none

module sg13g2_buf_2 (
    output wire X,
    input  wire A
);
    assign X = A;
endmodule

module sg13g2_mux2_2 (
    output wire X,
    input  wire A0,
    input  wire A1,
    input  wire S
);
    assign X = S ? A1 : A0;
endmodule

// The enable latch is open while CLK is low, as in the cell's state table.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);
    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;
endmodule

`default_nettype wire
