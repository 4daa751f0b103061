// Uplink word sequencing and 16-bit half output on clk_up.
`default_nettype none

module uplink_framer (
    input  wire         clk_up,
    input  wire         up_rst_n,
    input  wire         scan_enable,

    input  wire         word_valid,
    input  wire  [31:0] word_data,
    output logic        word_pop,

    input  wire         reply_valid,
    input  wire  [31:0] reply_word,
    output logic        reply_taken,

    output logic [15:0] uplink_data
);

    // WORD CHOICE

    logic        low_half_next;
    logic [15:0] low_half;
    logic [4:0]  event_words_left;
    logic        reply_trailer_next;
    logic        reply_seen_low;
    logic [31:0] reply_held;
    logic [15:0] reply_crc;
    logic [15:0] reply_crc_word;

    logic        word_start;
    logic        send_event_word;
    logic        send_reply_trailer;
    logic        send_reply;
    logic        send_event_header;
    logic [31:0] next_word;

    assign word_start = ~low_half_next;
    assign send_event_word = word_start & (event_words_left != 5'd0);
    assign send_reply_trailer = word_start & (event_words_left == 5'd0) & reply_trailer_next;
    assign send_reply = word_start & (event_words_left == 5'd0) & ~reply_trailer_next & reply_valid & reply_seen_low;
    assign send_event_header = word_start & (event_words_left == 5'd0) & ~reply_trailer_next & ~(reply_valid & reply_seen_low) & word_valid;

    assign word_pop = send_event_word | send_event_header;

    always_comb begin
        if (send_event_word | send_event_header) begin
            next_word = word_data;
        end else if (send_reply_trailer) begin
            next_word = {16'd0, reply_crc};
        end else if (send_reply) begin
            next_word = reply_word;
        end else begin
            next_word = '0;
        end
    end

    // REPLY TRAILER CRC

    crc16_word #(
        .WIDTH(32)
    ) u_reply_word_crc (
        .crc_in(16'hFFFF),
        .data(reply_held),
        .crc_out(reply_crc_word)
    );

    crc16_word #(
        .WIDTH(16)
    ) u_reply_trailer_crc (
        .crc_in(reply_crc_word),
        .data(16'd0),
        .crc_out(reply_crc)
    );

    // reply_valid is a clk_core flag, and clk_core registers change in the
    // same simulation step as the edge of the divided clock. The enable
    // therefore leaves it out, and the hold multiplexer keeps the choice.
    wire reply_clk;

    clock_gate u_gate_reply (
        .clk(clk_up),
        .enable(word_start & (event_words_left == 5'd0) & ~reply_trailer_next & reply_seen_low),
        .test_enable(scan_enable),
        .gated_clk(reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        if (send_reply) begin
            reply_held <= reply_word;
        end
    end

    // HALVES AND FRAME TRACKING

    // reply_valid is a clk_core register and may still be high in the cycle
    // after reply_taken, so a reply is taken again only after it was seen low.
    always_ff @(posedge clk_up or negedge up_rst_n) begin
        if (!up_rst_n) begin
            uplink_data <= '0;
            low_half <= '0;
            low_half_next <= 1'b0;
            event_words_left <= '0;
            reply_trailer_next <= 1'b0;
            reply_seen_low <= 1'b0;
            reply_taken <= 1'b0;
        end else begin
            low_half_next <= word_start;
            if (word_start) begin
                uplink_data <= next_word[31:16];
                low_half <= next_word[15:0];
            end else begin
                uplink_data <= low_half;
            end

            if (send_event_header) begin
                event_words_left <= word_data[29:25] - 5'd1;
            end else if (send_event_word) begin
                event_words_left <= event_words_left - 5'd1;
            end

            if (send_reply) begin
                reply_trailer_next <= 1'b1;
            end else if (send_reply_trailer) begin
                reply_trailer_next <= 1'b0;
            end

            reply_taken <= send_reply;
            if (send_reply) begin
                reply_seen_low <= 1'b0;
            end else if (~reply_valid) begin
                reply_seen_low <= 1'b1;
            end
        end
    end

    // CHECKS

`ifndef SYNTHESIS
    frame_word_missing: assert property (@(posedge clk_up)
        send_event_word |-> word_valid)
        else $error("event frame word not ready in time");
`endif

endmodule

`default_nettype wire
