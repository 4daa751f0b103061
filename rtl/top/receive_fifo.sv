// Twelve-word receive FIFO for the output of one straw group.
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

    // STORAGE

    always_ff @(posedge clk_core) begin
        if (write_valid) begin
            storage[write_pointer] <= write_data;
        end
    end

    assign read_data = storage[read_pointer];
    assign read_valid = count != 4'd0;

    // POINTERS

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            if (read_pop) begin
                read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            count <= count + 4'(write_valid) - 4'(read_pop);
        end
    end

    // CHECKS

`ifndef SYNTHESIS
    receive_fifo_overflow: assert property (@(posedge clk_core)
        write_valid |-> (count < 4'(DEPTH)) || read_pop)
        else $error("receive FIFO overflow");

    receive_fifo_underflow: assert property (@(posedge clk_core)
        read_pop |-> read_valid)
        else $error("receive FIFO read while empty");
`endif

endmodule

`default_nettype wire
