// Sixteen-entry trigger FIFO from clk_bx to clk_core with Gray pointers.
`default_nettype none

module trigger_fifo (
    input  wire         clk_bx,
    input  wire         bx_rst_n,
    input  wire         core_reset_seen_bx,
    input  wire         write_valid,
    input  wire  [38:0] write_entry,
    output logic        write_refused,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         bx_reset_seen_core,
    output wire         read_valid,
    output wire  [38:0] read_entry,
    input  wire         read_pop,
    input  wire         scan_enable
);

    localparam int DEPTH = 16;
    localparam int READ_CLEAR_STAGES = 13;

    logic [DEPTH-1:0][38:0] storage;

    logic [4:0]  write_address;
    logic [4:0]  write_address_next;
    logic [4:0]  write_pointer_gray;
    logic [4:0]  read_pointer_seen;
    logic        bx_reset_held;
    logic        write_clear_delayed;
    logic        write_clear;
    logic        full;
    logic        write_accept;

    logic [4:0]  read_address;
    logic [4:0]  read_address_next;
    logic [4:0]  read_pointer_gray;
    logic [4:0]  write_pointer_seen;
    logic        core_reset_held;
    logic [READ_CLEAR_STAGES-1:0] read_clear_delay;
    logic        read_clear;
    logic        read_open;
    logic        read_accept;

    // WRITE SIDE CLEAR
    // The pointers have no asynchronous reset. Each side clears its own
    // pointer only once the other side is certain to be holding itself in
    // clear, so a jump of the pointer is never seen by active logic.
    sync_2ff u_bx_reset_hold_sync (
        .clk(clk_bx),
        .reset_n(1'b1),
        .d(~bx_rst_n),
        .q(bx_reset_held)
    );

    always_ff @(posedge clk_bx) begin
        write_clear_delayed <= bx_reset_held;
    end

    assign write_clear = write_clear_delayed | core_reset_seen_bx;

    // WRITE POINTER
    sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
        .clk(clk_bx),
        .reset_n(bx_rst_n),
        .d(read_pointer_gray),
        .q(read_pointer_seen)
    );

    assign full = (write_pointer_gray == {~read_pointer_seen[4:3], read_pointer_seen[2:0]});
    assign write_accept = write_valid & ~full & ~write_clear;
    assign write_address_next = write_address + 5'd1;

    always_ff @(posedge clk_bx) begin
        if (write_clear) begin
            write_address <= '0;
            write_pointer_gray <= '0;
        end else if (write_accept) begin
            write_address <= write_address_next;
            write_pointer_gray <= write_address_next ^ (write_address_next >> 1);
        end
    end

    // ENTRIES
    // Each entry is clocked only by a write to its own slot, so the gate
    // enable comes from clk_bx logic alone.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        wire entry_clk;

        clock_gate u_gate_entry (
            .clk(clk_bx),
            .enable(write_accept & (write_address[3:0] == 4'(i))),
            .test_enable(scan_enable),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            storage[i] <= write_entry;
        end
    end

    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            write_refused <= 1'b0;
        end else begin
            write_refused <= write_valid & ~write_accept;
        end
    end

    // READ SIDE CLEAR
    // Two synchronizer edges and 13 delay stages put the clear on the 16th
    // clk_core edge after core_rst_n asserts.
    sync_2ff u_core_reset_hold_sync (
        .clk(clk_core),
        .reset_n(1'b1),
        .d(~core_rst_n),
        .q(core_reset_held)
    );

    always_ff @(posedge clk_core) begin
        read_clear_delay <= {read_clear_delay[READ_CLEAR_STAGES-2:0], core_reset_held};
    end

    assign read_clear = read_clear_delay[READ_CLEAR_STAGES-1] | bx_reset_seen_core;

    // READ POINTER
    sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
        .clk(clk_core),
        .reset_n(core_rst_n),
        .d(write_pointer_gray),
        .q(write_pointer_seen)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_open <= 1'b0;
        end else begin
            read_open <= 1'b1;
        end
    end

    assign read_valid = read_open & ~read_clear & (read_pointer_gray != write_pointer_seen);
    assign read_accept = read_valid & read_pop;
    assign read_address_next = read_address + 5'd1;

    always_ff @(posedge clk_core) begin
        if (read_clear) begin
            read_address <= '0;
            read_pointer_gray <= '0;
        end else if (read_accept) begin
            read_address <= read_address_next;
            read_pointer_gray <= read_address_next ^ (read_address_next >> 1);
        end
    end

    assign read_entry = storage[read_address[3:0]];

endmodule

`default_nettype wire
