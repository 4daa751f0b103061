// Downlink trigger line and command packet decoder.
`default_nettype none

module downlink_decoder (
    input  wire         clk_bx,
    input  wire         bx_rst_n,
    input  wire  [1:0]  downlink_data,
    input  wire         request_busy,
    input  wire         core_reset_seen_bx,
    output logic        trigger,
    output logic        trigger_refused,
    output logic        counter_reset,
    output logic        request_valid,
    output wire         request_write,
    output wire  [5:0]  request_address,
    output wire  [15:0] request_data
);

    localparam logic [7:0] CRC_POLYNOMIAL = 8'h07;
    localparam int PAYLOAD_BITS = 24;
    localparam int PACKET_BITS = 32;    // after the start bit

    logic [1:0]  line_capture;
    logic [1:0]  line;
    logic        receiving;
    logic [4:0]  bit_count;
    logic [PAYLOAD_BITS-1:0] payload;
    logic [7:0]  crc;
    logic [7:0]  crc_next;
    logic        packet_end;
    logic        packet_good;
    logic [1:0]  command;

    // INPUT STAGES
    // These two stages have no reset, so the bits of crossings 0 and 1 are
    // still waiting here when the decoder leaves reset at crossing 2.
    always_ff @(posedge clk_bx) begin
        line_capture <= downlink_data;
        line <= line_capture;
    end

    // CRC-8 STEP
    always_comb begin
        crc_next = {crc[6:0], 1'b0};
        if (crc[7] ^ line[0]) begin
            crc_next = crc_next ^ CRC_POLYNOMIAL;
        end
    end

    // Running the CRC over the check bits too leaves zero for a good packet
    assign packet_end = receiving & (bit_count == 5'(PACKET_BITS - 1));
    assign packet_good = packet_end & (crc_next == 8'h00);

    // PACKET RECEIVER
    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            receiving <= 1'b0;
            bit_count <= '0;
            crc <= '0;
            payload <= '0;
        end else if (!receiving) begin
            receiving <= line[0];
            bit_count <= '0;
            crc <= '0;
        end else begin
            crc <= crc_next;
            bit_count <= bit_count + 5'd1;
            if (bit_count < 5'(PAYLOAD_BITS)) begin
                payload <= {payload[PAYLOAD_BITS-2:0], line[0]};
            end
            if (packet_end) begin
                receiving <= 1'b0;
            end
        end
    end

    // The payload is held from the packet end until the next packet's first
    // payload bit, which is two crossings later at the earliest.
    assign command = payload[23:22];
    assign request_write = (command == 2'b01);
    assign request_address = payload[21:16];
    assign request_data = payload[15:0];

    // COMMAND OUTPUTS
    // A bit sampled at the pins at clk_bx edge k is in line from edge k+1,
    // when core_reset_seen_bx shows the pin as the observer sampled it at
    // edge k. Triggers and packets are both judged against the core reset
    // here, so each bit is judged as the reset was when it was sampled. A
    // refused trigger is still passed on to be numbered.
    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            trigger <= 1'b0;
            trigger_refused <= 1'b0;
            counter_reset <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            trigger <= line[1];
            trigger_refused <= line[1] & core_reset_seen_bx;
            counter_reset <= packet_good & (command == 2'b00);
            request_valid <= packet_good & (command[1] ^ command[0]) & ~request_busy & ~core_reset_seen_bx;
        end
    end

endmodule

`default_nettype wire
