// Twelve-word receive FIFO with a registered head word for one straw group.
`default_nettype none

module receive_fifo (
    input  wire         clk_core,
    input  wire         core_rst_n,

    input  wire         write_valid,
    input  wire  [31:0] write_data,

    input  wire         read_pop,
    output logic        read_valid,
    output logic [31:0] read_data
);

    localparam int DEPTH = 12;

    logic [31:0] storage [DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  count;
    logic        head_load;

    // STORAGE

    always_ff @(posedge clk_core) begin
        if (write_valid) begin
            storage[write_pointer] <= write_data;
        end
    end

    // HEAD REGISTER
    // The oldest word waits in a register of its own, so that the merger
    // across the band reads it straight from a flop. It refills in the cycle
    // it is popped, which keeps one word per cycle.
    assign head_load = (count != 4'd0) & (~read_valid | read_pop);

    always_ff @(posedge clk_core) begin
        if (head_load) begin
            read_data <= storage[read_pointer];
        end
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
