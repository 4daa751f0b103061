// Top level of the straw readout concentrator.
`default_nettype none

module jodhpur_src
    import jodhpur_pkg::*;
(
    input  wire          clk_core,
    input  wire          clk_bx,
    input  wire          scan_clk,
    input  wire          core_reset_n,
    input  wire          bx_reset_n,
    input  wire  [431:0] hit_data,
    input  wire  [1:0]   downlink_data,
    output wire  [15:0]  uplink_data,
    output wire          uplink_clk,
    input  wire          scan_mode,
    input  wire          scan_enable,
    input  wire  [15:0]  scan_in,
    output wire  [15:0]  scan_out
);

    // CLOCKS AND RESETS

    wire clk_core_root;
    wire clk_bx_root;
    wire clk_up_root;
    wire core_rst_n;
    wire up_rst_n;
    wire bx_rst_n;
    wire core_reset_seen_bx;
    wire bx_reset_seen_core;

    clock_control u_clock_control (
        .clk_core(clk_core),
        .clk_bx(clk_bx),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .core_reset_n(core_reset_n),
        .bx_reset_n(bx_reset_n),
        .clk_core_root(clk_core_root),
        .clk_bx_root(clk_bx_root),
        .clk_up_root(clk_up_root),
        .core_rst_n(core_rst_n),
        .up_rst_n(up_rst_n),
        .bx_rst_n(bx_rst_n),
        .core_reset_seen_bx(core_reset_seen_bx),
        .bx_reset_seen_core(bx_reset_seen_core)
    );

    assign uplink_clk = clk_up_root;

    // DOWNLINK AND COUNTERS

    wire        trigger;
    wire        trigger_refused;
    wire        counter_reset;
    wire        request_valid;
    wire        request_write;
    wire [5:0]  request_address;
    wire [15:0] request_data;
    wire        request_busy;
    wire [7:0]  crossing_row;
    wire [11:0] crossing_count_gray;
    wire        trigger_write_valid;
    wire [38:0] trigger_write_entry;

    downlink_decoder u_downlink_decoder (
        .clk_bx(clk_bx_root),
        .bx_rst_n(bx_rst_n),
        .downlink_data(downlink_data),
        .request_busy(request_busy),
        .core_reset_seen_bx(core_reset_seen_bx),
        .trigger(trigger),
        .trigger_refused(trigger_refused),
        .counter_reset(counter_reset),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data)
    );

    crossing_counter u_crossing_counter (
        .clk_bx(clk_bx_root),
        .bx_rst_n(bx_rst_n),
        .counter_reset(counter_reset),
        .trigger(trigger),
        .trigger_refused(trigger_refused),
        .crossing_row(crossing_row),
        .crossing_count_gray(crossing_count_gray),
        .write_valid(trigger_write_valid),
        .write_entry(trigger_write_entry)
    );

    // TRIGGER FIFO

    wire        trigger_read_valid;
    wire [38:0] trigger_read_entry;
    wire        trigger_read_pop;

    // Refused triggers are accounted for by the trigger number gap alone.
    trigger_fifo u_trigger_fifo (
        .clk_bx(clk_bx_root),
        .bx_rst_n(bx_rst_n),
        .core_reset_seen_bx(core_reset_seen_bx),
        .write_valid(trigger_write_valid),
        .write_entry(trigger_write_entry),
        .write_refused(),
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .bx_reset_seen_core(bx_reset_seen_core),
        .read_valid(trigger_read_valid),
        .read_entry(trigger_read_entry),
        .read_pop(trigger_read_pop),
        .scan_enable(scan_enable)
    );

    // CONFIGURATION

    wire [7:0]  latency;
    wire [1:0]  format;
    wire [11:0] straw_mask0;
    wire [11:0] straw_mask1;
    wire [11:0] straw_mask2;
    wire [11:0] straw_mask3;
    wire        reply_valid;
    wire [31:0] reply_word;
    wire        reply_taken;
    wire [2:0]  header_parity_blocks;

    config_registers u_config_registers (
        .clk_bx(clk_bx_root),
        .bx_rst_n(bx_rst_n),
        .core_reset_seen_bx(core_reset_seen_bx),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .request_busy(request_busy),
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .bx_reset_seen_core(bx_reset_seen_core),
        .parity_blocks(header_parity_blocks),
        .latency(latency),
        .format(format),
        .straw_mask0(straw_mask0),
        .straw_mask1(straw_mask1),
        .straw_mask2(straw_mask2),
        .straw_mask3(straw_mask3),
        .reply_valid(reply_valid),
        .reply_word(reply_word),
        .reply_taken(reply_taken),
        .scan_enable(scan_enable)
    );

    // SEQUENCER

    wire [GROUPS-1:0] group_ready;
    wire              receive_space_ok;
    wire              frame_space_ok;
    wire              trigger_valid;
    wire [7:0]        trigger_row;
    wire              dispatch_valid;
    wire [12:0]       trigger_number;
    wire [11:0]       crossing_number;
    wire              first_after_bx_reset;

    trigger_sequencer u_trigger_sequencer (
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .bx_reset_seen_core(bx_reset_seen_core),
        .scan_enable(scan_enable),
        .read_valid(trigger_read_valid),
        .read_entry(trigger_read_entry),
        .read_pop(trigger_read_pop),
        .crossing_count_gray(crossing_count_gray),
        .latency(latency),
        .group_ready(group_ready),
        .receive_space_ok(receive_space_ok),
        .frame_space_ok(frame_space_ok),
        .trigger_valid(trigger_valid),
        .trigger_row(trigger_row),
        .dispatch_valid(dispatch_valid),
        .trigger_number(trigger_number),
        .crossing_number(crossing_number),
        .first_after_bx_reset(first_after_bx_reset)
    );

    // STRAW GROUPS

    wire [GROUPS-1:0]       group_valid;
    wire [GROUPS-1:0]       group_last;
    wire [GROUPS-1:0][31:0] group_data;

    straw_group u_group0 (
        .clk_core(clk_core_root),
        .clk_bx(clk_bx_root),
        .core_reset_n(core_rst_n),
        .bx_reset_n(bx_rst_n),
        .hit_data(hit_data[107:0]),
        .crossing_row(crossing_row),
        .trigger_valid(trigger_valid),
        .trigger_row(trigger_row),
        .trigger_ready(group_ready[0]),
        .group_valid(group_valid[0]),
        .group_last(group_last[0]),
        .group_data(group_data[0]),
        .config_straw_mask(straw_mask0),
        .config_format(format),
        .scan_enable(scan_enable),
        .scan_in(scan_in[2:0]),
        .scan_out(scan_out[2:0])
    );

    straw_group u_group1 (
        .clk_core(clk_core_root),
        .clk_bx(clk_bx_root),
        .core_reset_n(core_rst_n),
        .bx_reset_n(bx_rst_n),
        .hit_data(hit_data[215:108]),
        .crossing_row(crossing_row),
        .trigger_valid(trigger_valid),
        .trigger_row(trigger_row),
        .trigger_ready(group_ready[1]),
        .group_valid(group_valid[1]),
        .group_last(group_last[1]),
        .group_data(group_data[1]),
        .config_straw_mask(straw_mask1),
        .config_format(format),
        .scan_enable(scan_enable),
        .scan_in(scan_in[5:3]),
        .scan_out(scan_out[5:3])
    );

    straw_group u_group2 (
        .clk_core(clk_core_root),
        .clk_bx(clk_bx_root),
        .core_reset_n(core_rst_n),
        .bx_reset_n(bx_rst_n),
        .hit_data(hit_data[323:216]),
        .crossing_row(crossing_row),
        .trigger_valid(trigger_valid),
        .trigger_row(trigger_row),
        .trigger_ready(group_ready[2]),
        .group_valid(group_valid[2]),
        .group_last(group_last[2]),
        .group_data(group_data[2]),
        .config_straw_mask(straw_mask2),
        .config_format(format),
        .scan_enable(scan_enable),
        .scan_in(scan_in[8:6]),
        .scan_out(scan_out[8:6])
    );

    straw_group u_group3 (
        .clk_core(clk_core_root),
        .clk_bx(clk_bx_root),
        .core_reset_n(core_rst_n),
        .bx_reset_n(bx_rst_n),
        .hit_data(hit_data[431:324]),
        .crossing_row(crossing_row),
        .trigger_valid(trigger_valid),
        .trigger_row(trigger_row),
        .trigger_ready(group_ready[3]),
        .group_valid(group_valid[3]),
        .group_last(group_last[3]),
        .group_data(group_data[3]),
        .config_straw_mask(straw_mask3),
        .config_format(format),
        .scan_enable(scan_enable),
        .scan_in(scan_in[11:9]),
        .scan_out(scan_out[11:9])
    );

    // MERGER AND FRAME BUFFER

    wire        frame_write_valid;
    wire [31:0] frame_write_data;
    wire        frame_commit;
    wire        frame_write_change;
    wire        buffer_word_valid;
    wire [31:0] buffer_word_data;
    wire        buffer_word_pop;

    event_merger u_event_merger (
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .scan_enable(scan_enable),
        .dispatch_valid(dispatch_valid),
        .dispatch_trigger_number(trigger_number),
        .dispatch_crossing_number(crossing_number),
        .dispatch_first_after_bx_reset(first_after_bx_reset),
        .receive_space_ok(receive_space_ok),
        .group_valid(group_valid),
        .group_last(group_last),
        .group_data(group_data),
        .header_parity_blocks(header_parity_blocks),
        .frame_write_valid(frame_write_valid),
        .frame_write_data(frame_write_data),
        .frame_commit(frame_commit),
        .frame_write_change(frame_write_change)
    );

    frame_buffer u_frame_buffer (
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .scan_enable(scan_enable),
        .write_valid(frame_write_valid),
        .write_data(frame_write_data),
        .write_change(frame_write_change),
        .commit(frame_commit),
        .reserve(dispatch_valid),
        .space_ok(frame_space_ok),
        .clk_up(clk_up_root),
        .up_rst_n(up_rst_n),
        .word_valid(buffer_word_valid),
        .word_data(buffer_word_data),
        .word_pop(buffer_word_pop)
    );

    // UPLINK

    uplink_framer u_uplink_framer (
        .clk_up(clk_up_root),
        .up_rst_n(up_rst_n),
        .scan_enable(scan_enable),
        .word_valid(buffer_word_valid),
        .word_data(buffer_word_data),
        .word_pop(buffer_word_pop),
        .reply_valid(reply_valid),
        .reply_word(reply_word),
        .reply_taken(reply_taken),
        .uplink_data(uplink_data)
    );

    // SCAN
    // The top's own chains on scan_in[15:12] are stitched after synthesis.
    assign scan_out[15:12] = '0;

endmodule

`default_nettype wire
