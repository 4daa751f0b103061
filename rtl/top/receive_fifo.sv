// Twelve-word receive FIFO with a registered head word for one straw group.
`default_nettype none

module receive_fifo (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         scan_enable,

    input  wire         write_valid,
    input  wire  [31:0] write_data,

    input  wire         read_pop,
    output logic        read_valid,
    output logic [31:0] read_data,
    output logic        head_load
);

    localparam int DEPTH = 12;

    logic [DEPTH-1:0][31:0] storage;
    logic [3:0]             write_pointer;
    logic [3:0]             read_pointer;
    logic [3:0]             count;

    // STORAGE
    // Each word has its own gate, opened only by a write to its slot.
    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        wire word_clk;

        clock_gate u_gate_word (
            .clk(clk_core),
            .enable(write_valid & (write_pointer == 4'(i))),
            .test_enable(scan_enable),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            storage[i] <= write_data;
        end
    end

    // HEAD REGISTER
    // The oldest word waits in a register of its own, so that the merger
    // across the band reads it straight from a flop. It refills in the cycle
    // it is popped, which keeps one word per cycle.
    wire head_clk;

    assign head_load = (count != 4'd0) & (~read_valid | read_pop);

    clock_gate u_gate_head (
        .clk(clk_core),
        .enable(head_load),
        .test_enable(scan_enable),
        .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
        read_data <= storage[read_pointer];
    end

    // POINTERS

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            read_valid <= 1'b0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            if (head_load) begin
                read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + 4'(write_valid) - 4'(head_load);
            read_valid <= head_load | (read_valid & ~read_pop);
        end
    end

    // CHECKS

`ifndef SYNTHESIS
    receive_fifo_overflow: assert property (@(posedge clk_core) disable iff (!core_rst_n)
        write_valid |-> (count < 4'(DEPTH)) || head_load)
        else $error("receive FIFO overflow");

    receive_fifo_underflow: assert property (@(posedge clk_core) disable iff (!core_rst_n)
        read_pop |-> read_valid)
        else $error("receive FIFO read while empty");
`endif

endmodule

`default_nettype wire
