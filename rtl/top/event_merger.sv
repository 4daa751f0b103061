// Event frame assembly from the four group outputs.
`default_nettype none

module event_merger
    import jodhpur_pkg::*;
(
    input  wire                    clk_core,
    input  wire                    core_rst_n,
    input  wire                    scan_enable,

    input  wire                    dispatch_valid,
    input  wire  [12:0]            dispatch_trigger_number,
    input  wire  [11:0]            dispatch_crossing_number,
    input  wire                    dispatch_first_after_bx_reset,
    output logic                   receive_space_ok,

    input  wire  [GROUPS-1:0]      group_valid,
    input  wire  [GROUPS-1:0]      group_last,
    input  wire  [GROUPS-1:0][31:0] group_data,

    output logic [2:0]             header_parity_blocks,
    output logic                   frame_write_valid,
    output logic [31:0]            frame_write_data,
    output logic                   frame_commit,
    output logic                   frame_write_change  // write data may change at the coming edge
);

    // Words reserved in every receive FIFO for one dispatched window
    localparam logic [3:0] BLOCK_RESERVE = 4'd6;

    // RECEIVE FIFOS

    logic [GROUPS-1:0]       receive_pop;
    logic [GROUPS-1:0]       receive_valid;
    logic [GROUPS-1:0][31:0] receive_data;
    logic [GROUPS-1:0]       receive_head_load;

    for (genvar g = 0; g < GROUPS; g++) begin : g_receive
        receive_fifo u_receive_fifo (
            .clk_core(clk_core),
            .core_rst_n(core_rst_n),
            .scan_enable(scan_enable),
            .write_valid(group_valid[g]),
            .write_data(group_data[g]),
            .read_pop(receive_pop[g]),
            .read_valid(receive_valid[g]),
            .read_data(receive_data[g]),
            .head_load(receive_head_load[g])
        );
    end

    // RESERVATIONS

    logic [GROUPS-1:0]      block_done;
    logic [GROUPS-1:0][3:0] reserved_words;
    logic [GROUPS-1:0]      reserve_fits;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reserved_words <= '0;
            receive_space_ok <= 1'b0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                if (dispatch_valid & ~block_done[g]) begin
                    reserved_words[g] <= reserved_words[g] + BLOCK_RESERVE;
                end else if (~dispatch_valid & block_done[g]) begin
                    reserved_words[g] <= reserved_words[g] - BLOCK_RESERVE;
                end
            end
            receive_space_ok <= &reserve_fits;
        end
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            reserve_fits[g] = reserved_words[g] <= BLOCK_RESERVE;
        end
    end

    // METADATA QUEUE

    logic [1:0][25:0] metadata;
    logic [1:0]       metadata_count;
    logic             metadata_pop;
    logic [25:0]      metadata_head;
    logic             metadata_valid;

    assign metadata_head = metadata[0];
    assign metadata_valid = metadata_count != 2'd0;

    logic [25:0] metadata_new;
    logic        metadata_head_load;
    logic        metadata_next_load;
    wire         metadata_head_clk;
    wire         metadata_next_clk;

    assign metadata_new = {dispatch_first_after_bx_reset, dispatch_trigger_number, dispatch_crossing_number};
    assign metadata_head_load = metadata_pop | (dispatch_valid & (metadata_count == 2'd0));
    assign metadata_next_load = dispatch_valid & ((metadata_count == 2'd1 & ~metadata_pop) | (metadata_count == 2'd2));

    clock_gate u_gate_metadata_head (
        .clk(clk_core),
        .enable(metadata_head_load),
        .test_enable(scan_enable),
        .gated_clk(metadata_head_clk)
    );

    clock_gate u_gate_metadata_next (
        .clk(clk_core),
        .enable(metadata_next_load),
        .test_enable(scan_enable),
        .gated_clk(metadata_next_clk)
    );

    // Entry 0 is always the head, so a pop shifts entry 1 down.
    always_ff @(posedge metadata_head_clk) begin
        metadata[0] <= (metadata_pop & (metadata_count == 2'd2)) ? metadata[1] : metadata_new;
    end

    always_ff @(posedge metadata_next_clk) begin
        metadata[1] <= metadata_new;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            metadata_count <= '0;
        end else begin
            metadata_count <= metadata_count + 2'(dispatch_valid) - 2'(metadata_pop);
        end
    end

    // FRAME START

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        BLOCK,
        TRAILER
    } merge_state_t;

    merge_state_t state;

    logic                  frame_ready;
    logic                  frame_start;
    logic [GROUPS-1:0][2:0] head_word_count;
    logic [4:0]            head_word_sum;
    logic                  head_parity_error;
    logic [2:0]            head_parity_blocks;

    logic [GROUPS-1:0][2:0] block_data_words;
    logic [4:0]            frame_words;
    logic [12:0]           frame_trigger_number;
    logic [11:0]           frame_crossing_number;
    logic                  frame_after_bx_reset;
    logic                  frame_parity_error;

    assign frame_ready = metadata_valid & (&receive_valid);
    assign frame_start = frame_ready & ((state == IDLE) | (state == TRAILER));
    assign metadata_pop = frame_start;

    logic [31:0] head_data;      // one group header at a time
    always_comb begin
        head_word_sum = 5'd6;
        head_data = '0;
        head_parity_error = 1'b0;
        head_parity_blocks = '0;
        for (int g = 0; g < GROUPS; g++) begin
            head_data = receive_data[g];
            head_word_count[g] = head_data[31:29];
            head_word_sum = head_word_sum + 5'(head_word_count[g]);
            head_parity_error = head_parity_error | (|head_data[26:24]);
            head_parity_blocks = head_parity_blocks + 3'(|head_data[26:24]);
        end
    end

    wire frame_clk;

    clock_gate u_gate_frame (
        .clk(clk_core),
        .enable(frame_start),
        .test_enable(scan_enable),
        .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        block_data_words <= head_word_count;
        frame_words <= head_word_sum;
        frame_parity_error <= head_parity_error;
        frame_after_bx_reset <= metadata_head[25];
        frame_trigger_number <= metadata_head[24:12];
        frame_crossing_number <= metadata_head[11:0];
    end

    // PARITY BLOCK COUNT
    // Headers are taken once, at frame_start, so a stalled block is not
    // counted twice.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            header_parity_blocks <= '0;
        end else begin
            header_parity_blocks <= frame_start ? head_parity_blocks : 3'd0;
        end
    end

    // LOST TRIGGER COUNT

    logic        first_after_core_reset;
    logic [12:0] previous_trigger_number;
    logic [12:0] trigger_gap;
    logic [7:0]  lost_triggers;

    always_comb begin
        if (frame_after_bx_reset) begin
            trigger_gap = frame_trigger_number;
        end else if (first_after_core_reset) begin
            trigger_gap = '0;
        end else begin
            trigger_gap = frame_trigger_number - previous_trigger_number - 13'd1;
        end
    end

    wire lost_clk;
    wire previous_clk;

    clock_gate u_gate_lost (
        .clk(clk_core),
        .enable(state == HEADER),
        .test_enable(scan_enable),
        .gated_clk(lost_clk)
    );

    always_ff @(posedge lost_clk) begin
        lost_triggers <= (trigger_gap > 13'd255) ? 8'd255 : trigger_gap[7:0];
    end

    // Open in reset too, so that simulation applies a reset held from time 0
    clock_gate u_gate_previous (
        .clk(clk_core),
        .enable((state == TRAILER) | ~core_rst_n),
        .test_enable(scan_enable),
        .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_after_core_reset <= 1'b1;
            previous_trigger_number <= '0;
        end else begin
            first_after_core_reset <= 1'b0;
            previous_trigger_number <= frame_trigger_number;
        end
    end

    // WORD SELECTION

    logic [1:0]  group_index;
    logic [2:0]  block_words_left;
    logic        block_word_ready;
    logic        block_last_word;
    logic [31:0] block_word;

    logic        merge_valid;
    logic        merge_header;
    logic        merge_trailer;
    logic [31:0] merge_word;

    assign block_word_ready = receive_valid[group_index];
    assign block_word = receive_data[group_index];
    assign block_last_word = block_words_left == 3'd0;

    always_comb begin
        receive_pop = '0;
        block_done = '0;
        if ((state == BLOCK) & block_word_ready) begin
            receive_pop[group_index] = 1'b1;
            block_done[group_index] = block_last_word;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= IDLE;
            group_index <= '0;
            block_words_left <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_start) begin
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    state <= BLOCK;
                    group_index <= '0;
                    block_words_left <= block_data_words[0];
                end

                BLOCK: begin
                    if (block_word_ready) begin
                        if (block_last_word) begin
                            if (group_index == 2'(GROUPS - 1)) begin
                                state <= TRAILER;
                            end else begin
                                group_index <= group_index + 2'd1;
                                block_words_left <= block_data_words[group_index + 2'd1];
                            end
                        end else begin
                            block_words_left <= block_words_left - 3'd1;
                        end
                    end
                end

                TRAILER: begin
                    if (frame_start) begin
                        state <= HEADER;
                    end else begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            merge_valid <= 1'b0;
            merge_header <= 1'b0;
            merge_trailer <= 1'b0;
        end else begin
            merge_valid <= (state == HEADER) | (state == TRAILER) | ((state == BLOCK) & block_word_ready);
            merge_header <= state == HEADER;
            merge_trailer <= state == TRAILER;
        end
    end

    // MERGE WORD
    // Between frames merge_word follows the head word of the group at
    // group_index, so its gate also opens for the edge after the trailer and
    // after any head register load. head_changed resets to 1 because a core
    // reset moves group_index back to 0.
    logic head_changed;
    logic merge_word_load;
    wire  merge_word_clk;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            head_changed <= 1'b1;
        end else begin
            head_changed <= |receive_head_load;
        end
    end

    assign merge_word_load = (state != IDLE) | merge_trailer | head_changed;
    assign frame_write_change = merge_word_load;

    clock_gate u_gate_merge_word (
        .clk(clk_core),
        .enable(merge_word_load),
        .test_enable(scan_enable),
        .gated_clk(merge_word_clk)
    );

    always_ff @(posedge merge_word_clk) begin
        case (state)
            HEADER: merge_word <= {2'b10, frame_words, frame_crossing_number, frame_trigger_number};
            TRAILER: merge_word <= {lost_triggers, 5'd0, frame_after_bx_reset, first_after_core_reset, frame_parity_error, 16'd0};
            default: merge_word <= block_word;
        endcase
    end

    // CRC AND FRAME BUFFER WRITE

    logic [15:0] frame_crc;
    logic [15:0] word_crc_in;
    logic [15:0] word_crc;
    logic [15:0] trailer_crc;

    assign word_crc_in = merge_header ? 16'hFFFF : frame_crc;

    crc16_word #(
        .WIDTH(32)
    ) u_word_crc (
        .crc_in(word_crc_in),
        .data(merge_word),
        .crc_out(word_crc)
    );

    crc16_word #(
        .WIDTH(16)
    ) u_trailer_crc (
        .crc_in(frame_crc),
        .data(merge_word[31:16]),
        .crc_out(trailer_crc)
    );

    wire crc_clk;

    clock_gate u_gate_crc (
        .clk(clk_core),
        .enable(merge_valid),
        .test_enable(scan_enable),
        .gated_clk(crc_clk)
    );

    always_ff @(posedge crc_clk) begin
        frame_crc <= word_crc;
    end

    assign frame_write_valid = merge_valid;
    assign frame_write_data = merge_trailer ? {merge_word[31:16], trailer_crc} : merge_word;
    assign frame_commit = merge_valid & merge_trailer;

    // CHECKS

`ifndef SYNTHESIS
    logic [GROUPS-1:0][2:0] arriving_words_left;
    logic [GROUPS-1:0]      arriving_in_block;

    // group_last must close every block after the count in its group header.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            arriving_words_left <= '0;
            arriving_in_block <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                if (group_valid[g]) begin
                    if (arriving_in_block[g]) begin
                        assert (group_last[g] == (arriving_words_left[g] == 3'd1))
                            else $error("group %0d: group_last disagrees with its header count", g);
                        arriving_words_left[g] <= arriving_words_left[g] - 3'd1;
                        arriving_in_block[g] <= ~group_last[g];
                    end else begin
                        assert (group_last[g] == (group_data[g][31:29] == 3'd0))
                            else $error("group %0d: group_last disagrees with its header count", g);
                        arriving_words_left[g] <= group_data[g][31:29];
                        arriving_in_block[g] <= ~group_last[g];
                    end
                end
            end
        end
    end

    metadata_overflow: assert property (@(posedge clk_core) disable iff (!core_rst_n)
        dispatch_valid |-> (metadata_count < 2'd2) || metadata_pop)
        else $error("frame metadata queue overflow");
`endif

endmodule

`default_nettype wire
