// Frame buffer of 1,024 words, written on clk_core and read on clk_up.
`default_nettype none

module frame_buffer (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         scan_enable,
    input  wire         write_valid,
    input  wire  [31:0] write_data,
    input  wire         write_change,   // write_data or write_valid may change at the coming edge
    input  wire         commit,
    input  wire         reserve,
    output logic        space_ok,

    input  wire         clk_up,
    input  wire         up_rst_n,
    output logic        word_valid,
    output logic [31:0] word_data,
    input  wire         word_pop
);

    localparam int          MACROS = 4;
    localparam logic [10:0] FRAME_RESERVE = 11'd26;
    localparam logic [10:0] RESERVE_LIMIT = 11'd1024 - FRAME_RESERVE;
    localparam int          QUEUE_DEPTH = 4;

    // WRITE SIDE

    logic [10:0]       write_pointer;
    logic [10:0]       committed_pointer;
    logic [10:0]       read_pointer;
    logic [MACROS-1:0] macro_write_enable;
    logic [7:0]        macro_write_address;
    logic [31:0]       macro_write_data;
    logic              commit_written;

    // Pointers count words modulo 2,048 so that full and empty differ.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            committed_pointer <= '0;
            macro_write_enable <= '0;
            commit_written <= 1'b0;
        end else begin
            for (int m = 0; m < MACROS; m++) begin
                macro_write_enable[m] <= write_valid & (write_pointer[9:8] == 2'(m));
            end
            if (write_valid) begin
                write_pointer <= write_pointer + 11'd1;
            end
            commit_written <= commit;
            if (commit_written) begin
                committed_pointer <= write_pointer;
            end
        end
    end

    // MACRO INPUT REGISTERS
    // These follow write_data and write_pointer one edge later, so their gate
    // opens one edge after write_change. The flag resets to 1 to take in the
    // cleared write pointer.
    logic write_moved;
    wire  macro_input_clk;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_moved <= 1'b1;
        end else begin
            write_moved <= write_change;
        end
    end

    clock_gate u_gate_macro_input (
        .clk(clk_core),
        .enable(write_moved),
        .test_enable(scan_enable),
        .gated_clk(macro_input_clk)
    );

    always_ff @(posedge macro_input_clk) begin
        macro_write_address <= write_pointer[7:0];
        macro_write_data <= write_data;
    end

    // SPACE ACCOUNTING

    logic [10:0] read_pointer_core;
    logic [10:0] stored_words;
    logic [10:0] reserved_words;
    logic        commit_counted;

    // The release waits one cycle so that stored_words already holds the frame.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer_core <= '0;
            stored_words <= '0;
            reserved_words <= '0;
            commit_counted <= 1'b0;
            space_ok <= 1'b0;
        end else begin
            read_pointer_core <= read_pointer;
            stored_words <= committed_pointer - read_pointer_core;
            commit_counted <= commit_written;
            if (reserve & ~commit_counted) begin
                reserved_words <= reserved_words + FRAME_RESERVE;
            end else if (~reserve & commit_counted) begin
                reserved_words <= reserved_words - FRAME_RESERVE;
            end
            space_ok <= (stored_words + reserved_words) <= RESERVE_LIMIT;
        end
    end

    // MACROS

    logic [MACROS-1:0]       macro_read_enable;
    logic [MACROS-1:0][31:0] macro_read_data;
    logic [MACROS-1:0][31:0] captured_data;
    logic [MACROS-1:0]       capture_enable;    // the macro was read at the last edge
    logic                    read_pending;
    logic [1:0]              pending_macro;

    // These flags have no reset. A core reset stops clk_up only after one more
    // edge, and a macro read just before the reset must still be captured at
    // that edge, as on the free clock.
    always_ff @(posedge clk_up) begin
        capture_enable <= macro_read_enable;
    end

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        ring_ram_256x32 u_frame_ram (
            .write_clk(clk_core),
            .write_enable(macro_write_enable[m]),
            .write_address(macro_write_address),
            .write_data(macro_write_data),
            .read_clk(clk_up),
            .read_enable(macro_read_enable[m]),
            .read_address(read_pointer[7:0]),
            .read_data(macro_read_data[m])
        );

        // Read data go straight into a register at the macro pins. The macro
        // output changes only after a read, so the register is clocked only
        // in the cycle after a read of its own macro.
        wire capture_clk;

        clock_gate u_gate_capture (
            .clk(clk_up),
            .enable(capture_enable[m]),
            .test_enable(scan_enable),
            .gated_clk(capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured_data[m] <= macro_read_data[m];
        end
    end

    // READ SIDE

    logic [10:0] committed_pointer_up;
    logic        read_issue;
    logic        read_captured;
    logic [1:0]  captured_macro;
    logic [2:0]  queue_count;
    logic [2:0]  queue_claimed;

    logic [QUEUE_DEPTH-1:0][31:0] queue;
    logic [1:0]                   queue_write_pointer;
    logic [1:0]                   queue_read_pointer;

    // Reads run ahead into a small queue, because the word leaves three
    // clk_up cycles after its read is issued.
    assign queue_claimed = queue_count + 3'(read_pending) + 3'(read_captured);
    assign read_issue = (read_pointer != committed_pointer_up) & (queue_claimed < 3'(QUEUE_DEPTH));

    always_comb begin
        for (int m = 0; m < MACROS; m++) begin
            macro_read_enable[m] = read_issue & (read_pointer[9:8] == 2'(m));
        end
    end

    always_ff @(posedge clk_up or negedge up_rst_n) begin
        if (!up_rst_n) begin
            committed_pointer_up <= '0;
            read_pointer <= '0;
            read_pending <= 1'b0;
            read_captured <= 1'b0;
            pending_macro <= '0;
            captured_macro <= '0;
            queue_count <= '0;
            queue_write_pointer <= '0;
            queue_read_pointer <= '0;
        end else begin
            committed_pointer_up <= committed_pointer;
            if (read_issue) begin
                read_pointer <= read_pointer + 11'd1;
            end
            read_pending <= read_issue;
            read_captured <= read_pending;
            pending_macro <= read_pointer[9:8];
            captured_macro <= pending_macro;
            if (read_captured) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (word_pop) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count <= queue_count + 3'(read_captured) - 3'(word_pop);
        end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
        wire queue_clk;

        clock_gate u_gate_queue (
            .clk(clk_up),
            .enable(read_captured & (queue_write_pointer == 2'(i))),
            .test_enable(scan_enable),
            .gated_clk(queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            queue[i] <= captured_data[captured_macro];
        end
    end

    assign word_valid = queue_count != 3'd0;
    assign word_data = queue[queue_read_pointer];

    // CHECKS

`ifndef SYNTHESIS
    frame_buffer_overrun: assert property (@(posedge clk_core)
        write_valid |-> (write_pointer - read_pointer_core) < 11'd1024)
        else $error("frame buffer written over unread words");

    frame_buffer_underrun: assert property (@(posedge clk_up)
        word_pop |-> word_valid)
        else $error("frame buffer queue read while empty");
`endif

endmodule

`default_nettype wire
