// Crossing count, ring row, crossing number and trigger number on clk_bx.
`default_nettype none

module crossing_counter (
    input  wire         clk_bx,
    input  wire         bx_rst_n,
    input  wire         counter_reset,
    input  wire         trigger,
    input  wire         trigger_refused,
    output wire  [7:0]  crossing_row,
    output logic [11:0] crossing_count_gray,
    output logic        write_valid,
    output logic [38:0] write_entry
);

    // Crossing k is sampled at the pins on clk_bx edge k, and bx_rst_n lets
    // go just after edge 1. The decoder hands over the bits of crossing k in
    // the cycle that ends with edge k+3, which is when this unit acts on them.

    logic [11:0] crossing_count;    // k + 3 while crossing k is handled
    logic [11:0] crossing_count_next;
    logic [11:0] trigger_crossing;  // k of the crossing being handled
    logic [11:0] crossing_number;   // N(k) of the crossing being handled
    logic [12:0] trigger_number;
    logic        warm_up;

    // CROSSING COUNT
    // Reset to 2 so that the row presented before edge k is k mod 256 from
    // crossing 2 on. Crossings 0 and 1 pass while this register is in reset.
    assign crossing_count_next = crossing_count + 12'd1;

    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            crossing_count <= 12'd2;
            crossing_count_gray <= 12'h003;
        end else begin
            crossing_count <= crossing_count_next;
            crossing_count_gray <= crossing_count_next ^ (crossing_count_next >> 1);
        end
    end

    assign crossing_row = crossing_count[7:0];
    assign trigger_crossing = crossing_count - 12'd3;

    // CROSSING NUMBER
    // Reset to 4095 so that it reads 0 when crossing 0 is handled. A command
    // ending at crossing m clears it after the trigger of crossing m is taken.
    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            crossing_number <= 12'hfff;
        end else if (counter_reset) begin
            crossing_number <= '0;
        end else begin
            crossing_number <= crossing_number + 12'd1;
        end
    end

    // WARM-UP FLAG
    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            warm_up <= 1'b1;
        end else if (trigger_crossing == 12'd255) begin
            warm_up <= 1'b0;
        end
    end

    // TRIGGER ENTRY
    // Every trigger takes a number. One that the decoder refused for the core
    // reset is not offered to the trigger FIFO.
    // Entry fields: early 38, trigger number 37:25, N(k) 24:13, k 11:0, bit 12 spare
    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            trigger_number <= '0;
            write_valid <= 1'b0;
            write_entry <= '0;
        end else begin
            write_valid <= trigger & ~trigger_refused;
            if (trigger) begin
                trigger_number <= trigger_number + 13'd1;
                write_entry <= {warm_up, trigger_number, crossing_number, 1'b0, trigger_crossing};
            end
        end
    end

endmodule

`default_nettype wire
