// Clock tree roots, clk_up divider and reset synchronizers of the top level.
`default_nettype none

module clock_control (
    input  wire clk_core,
    input  wire clk_bx,
    input  wire scan_clk,
    input  wire scan_mode,
    input  wire core_reset_n,
    input  wire bx_reset_n,
    output wire clk_core_root,
    output wire clk_bx_root,
    output wire clk_up_root,
    output wire core_rst_n,
    output wire up_rst_n,
    output wire bx_rst_n,
    output wire core_reset_seen_bx,
    output wire bx_reset_seen_core
);

    logic clk_up_divider;
    logic clk_up_buffered;
    logic divider_run;
    logic core_reset_n_in_bx;
    logic bx_reset_n_in_core;

    // TREE ROOTS
    clock_mux u_clk_core_mux (
        .clk_functional(clk_core),
        .clk_scan(scan_clk),
        .select_scan(scan_mode),
        .clk_out(clk_core_root)
    );

    clock_mux u_clk_bx_mux (
        .clk_functional(clk_bx),
        .clk_scan(scan_clk),
        .select_scan(scan_mode),
        .clk_out(clk_bx_root)
    );

    clock_mux u_clk_up_mux (
        .clk_functional(clk_up_buffered),
        .clk_scan(scan_clk),
        .select_scan(scan_mode),
        .clk_out(clk_up_root)
    );

    // DIVIDER
    // The run signal is applied on D, never as a reset, so clk_up stops low
    // after a complete high phase and never produces a runt pulse.
    sync_2ff u_divider_run_sync (
        .clk(clk_core_root),
        .reset_n(1'b1),
        .d(core_reset_n),
        .q(divider_run)
    );

    always_ff @(posedge clk_core_root) begin
        clk_up_divider <= divider_run & ~clk_up_divider;
    end

    // Fixed cell output for the generated clk_up definition
    clock_buffer u_divider_buffer (
        .clk_in(clk_up_divider),
        .clk_out(clk_up_buffered)
    );

    // RESET SYNCHRONIZERS
    reset_sync u_core_reset_sync (
        .clk(clk_core_root),
        .reset_n_in(core_reset_n),
        .scan_mode(scan_mode),
        .reset_n_out(core_rst_n)
    );

    reset_sync u_up_reset_sync (
        .clk(clk_up_root),
        .reset_n_in(core_reset_n),
        .scan_mode(scan_mode),
        .reset_n_out(up_rst_n)
    );

    reset_sync u_bx_reset_sync (
        .clk(clk_bx_root),
        .reset_n_in(bx_reset_n),
        .scan_mode(scan_mode),
        .reset_n_out(bx_rst_n)
    );

    // CROSS-DOMAIN RESET OBSERVERS
    // The pins go straight into the first stage, so that no gate sits between
    // an asynchronous source and the synchronizer.
    sync_2ff u_core_reset_observer (
        .clk(clk_bx_root),
        .reset_n(1'b1),
        .d(core_reset_n),
        .q(core_reset_n_in_bx)
    );

    sync_2ff u_bx_reset_observer (
        .clk(clk_core_root),
        .reset_n(1'b1),
        .d(bx_reset_n),
        .q(bx_reset_n_in_core)
    );

    assign core_reset_seen_bx = ~core_reset_n_in_bx & ~scan_mode;
    assign bx_reset_seen_core = ~bx_reset_n_in_core & ~scan_mode;

endmodule

`default_nettype wire
