// Trigger admission, age check and dispatch to the four straw groups.
`default_nettype none

module trigger_sequencer
    import jodhpur_pkg::*;
(
    input  wire               clk_core,
    input  wire               core_rst_n,
    input  wire               bx_reset_seen_core,
    input  wire               scan_enable,

    input  wire               read_valid,
    input  wire  [38:0]       read_entry,
    output logic              read_pop,

    input  wire  [11:0]       crossing_count_gray,
    input  wire  [7:0]        latency,

    input  wire  [GROUPS-1:0] group_ready,
    input  wire               receive_space_ok,
    input  wire               frame_space_ok,

    output logic              trigger_valid,
    output logic [7:0]        trigger_row,
    output logic              dispatch_valid,
    output logic [12:0]       trigger_number,
    output logic [11:0]       crossing_number,
    output logic              first_after_bx_reset
);

    // Largest age (w - t) of a window start that may still be read
    localparam logic [11:0] AGE_LIMIT = 12'd251;

    // ENTRY REGISTER

    logic        entry_valid;
    logic        entry_prepared;   // window start and warm-up result valid
    logic        entry_checked;    // age result valid
    logic        entry_early;
    logic [12:0] entry_trigger_number;
    logic [11:0] entry_crossing_number;
    logic [11:0] entry_crossing_count;

    logic [11:0] window_start;
    logic        warm_up_discard;
    logic        too_old;

    logic        take_entry;
    logic        discard;
    logic        dispatch;
    logic        entry_done;

    assign take_entry = read_valid & ~entry_valid & ~bx_reset_seen_core;
    assign discard = entry_checked & (warm_up_discard | too_old);
    assign dispatch = entry_checked & ~warm_up_discard & ~too_old & ~trigger_valid & receive_space_ok & frame_space_ok & ~bx_reset_seen_core;
    assign entry_done = discard | dispatch;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pop <= 1'b0;
            entry_valid <= 1'b0;
            entry_prepared <= 1'b0;
            entry_checked <= 1'b0;
        end else if (bx_reset_seen_core) begin
            read_pop <= 1'b0;
            entry_valid <= 1'b0;
            entry_prepared <= 1'b0;
            entry_checked <= 1'b0;
        end else begin
            read_pop <= take_entry;
            entry_valid <= take_entry | (entry_valid & ~entry_done);
            entry_prepared <= entry_valid & ~entry_done;
            entry_checked <= entry_prepared & ~entry_done;
        end
    end

    wire entry_clk;

    clock_gate u_gate_entry (
        .clk(clk_core),
        .enable(take_entry),
        .test_enable(scan_enable),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_early <= read_entry[38];
        entry_trigger_number <= read_entry[37:25];
        entry_crossing_number <= read_entry[24:13];
        entry_crossing_count <= read_entry[11:0];
    end

    // WINDOW START AND WARM-UP

    logic [12:0] count_minus_latency;
    wire         window_clk;

    assign count_minus_latency = {1'b0, entry_crossing_count} - {5'd0, latency};

    clock_gate u_gate_window (
        .clk(clk_core),
        .enable(entry_valid & ~entry_prepared),
        .test_enable(scan_enable),
        .gated_clk(window_clk)
    );

    // A warm-up entry has k below 256, so a borrow out of bit 12 means k < L.
    always_ff @(posedge window_clk) begin
        window_start <= count_minus_latency[11:0];
        warm_up_discard <= entry_early & (count_minus_latency[12] | (count_minus_latency[11:0] < 12'd3));
    end

    // AGE CHECK

    logic [11:0] crossing_count_sync;
    logic [11:0] crossing_count_binary;
    logic [11:0] crossing_count_decoded;
    logic [11:0] window_age;

    sync_2ff #(
        .WIDTH(12)
    ) u_crossing_count_sync (
        .clk(clk_core),
        .reset_n(core_rst_n),
        .d(crossing_count_gray),
        .q(crossing_count_sync)
    );

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            crossing_count_decoded[i] = ^(crossing_count_sync >> i);
        end
    end

    assign window_age = crossing_count_binary - window_start;

    // Two clk_core stages add under 15 ns to the synchronizer lag, well inside
    // the three crossings that the age limit allows for.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            crossing_count_binary <= '0;
            too_old <= 1'b0;
        end else begin
            crossing_count_binary <= crossing_count_decoded;
            too_old <= window_age > AGE_LIMIT;
        end
    end

    // DISPATCH

    logic first_after_bx_reset_pending;

    // The flag has no reset of its own, so that a core reset that overlaps or
    // follows a bx reset cannot clear it. It is defined once bx_reset_n has
    // been seen, which every power-up does.
    always_ff @(posedge clk_core) begin
        first_after_bx_reset_pending <= bx_reset_seen_core | (first_after_bx_reset_pending & ~dispatch);
    end

    // trigger_valid is held until all four groups take it, so a group that is
    // still in its 6-cycle window interval only delays the accept. Space is
    // reserved by dispatch_valid at once.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trigger_valid <= 1'b0;
            dispatch_valid <= 1'b0;
        end else begin
            trigger_valid <= dispatch | (trigger_valid & ~(&group_ready));
            dispatch_valid <= dispatch;
        end
    end

    wire dispatch_clk;

    // Open in reset too, so that simulation applies a reset held from time 0
    clock_gate u_gate_dispatch (
        .clk(clk_core),
        .enable(dispatch | ~core_rst_n),
        .test_enable(scan_enable),
        .gated_clk(dispatch_clk)
    );

    always_ff @(posedge dispatch_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trigger_row <= '0;
            trigger_number <= '0;
            crossing_number <= '0;
            first_after_bx_reset <= 1'b0;
        end else begin
            trigger_row <= window_start[7:0];
            trigger_number <= entry_trigger_number;
            crossing_number <= entry_crossing_number;
            first_after_bx_reset <= first_after_bx_reset_pending;
        end
    end

    // CHECKS

`ifndef SYNTHESIS
    groups_in_step: assert property (@(posedge clk_core)
        trigger_valid |-> (&group_ready) == (|group_ready))
        else $error("straw groups disagree on trigger_ready");

    // The groups take a window at most 13 cycles before its last word, so an
    // accept within 6 cycles of dispatch keeps the 19-cycle bound.
    logic [2:0] accept_wait;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            accept_wait <= '0;
        end else if (trigger_valid & ~(&group_ready)) begin
            accept_wait <= accept_wait + 3'd1;
        end else begin
            accept_wait <= '0;
        end
    end

    dispatch_to_accept: assert property (@(posedge clk_core) disable iff (!core_rst_n)
        accept_wait <= 3'd5)
        else $error("trigger_valid waited more than 6 cycles for the groups");
`endif

endmodule

`default_nettype wire
