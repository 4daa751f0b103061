// Configuration registers with their clk_bx request handshake and reply word.
`default_nettype none

module config_registers (
    input  wire         clk_bx,
    input  wire         bx_rst_n,
    input  wire         core_reset_seen_bx,
    input  wire         request_valid,
    input  wire         request_write,
    input  wire  [5:0]  request_address,
    input  wire  [15:0] request_data,
    output wire         request_busy,
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         bx_reset_seen_core,
    input  wire  [2:0]  parity_blocks,      // flagged group blocks to count
    output logic [7:0]  latency,
    output logic [1:0]  format,
    output logic [11:0] straw_mask0,
    output logic [11:0] straw_mask1,
    output logic [11:0] straw_mask2,
    output logic [11:0] straw_mask3,
    output logic        reply_valid,
    output logic [31:0] reply_word,
    input  wire         reply_taken,
    input  wire         scan_enable = 1'b0  // open in the unit testbench
);

    localparam logic [7:0] LATENCY_RESET = 8'd100;
    localparam logic [15:0] LATENCY_MIN = 16'd8;
    localparam logic [15:0] LATENCY_MAX = 16'd200;

    localparam logic [5:0] ADDRESS_LATENCY = 6'h00;
    localparam logic [5:0] ADDRESS_FORMAT = 6'h01;
    localparam logic [5:0] ADDRESS_MASK0 = 6'h02;
    localparam logic [5:0] ADDRESS_MASK1 = 6'h03;
    localparam logic [5:0] ADDRESS_MASK2 = 6'h04;
    localparam logic [5:0] ADDRESS_MASK3 = 6'h05;
    localparam logic [5:0] ADDRESS_PARITY_ERRORS = 6'h06;

    logic        request_pending;
    logic        acknowledge_seen;
    logic        held_write;
    logic [5:0]  held_address;
    logic [15:0] held_data;

    logic        request_seen;
    logic        acknowledge;
    logic        execute;
    logic        address_known;
    logic        latency_in_range;
    logic        rejected;
    logic        write_enable;
    logic [7:0]  latency_next;
    logic [1:0]  format_next;
    logic [11:0] straw_mask0_next;
    logic [11:0] straw_mask1_next;
    logic [11:0] straw_mask2_next;
    logic [11:0] straw_mask3_next;
    logic [15:0] value_after;
    logic [15:0] parity_errors;
    logic        parity_clear;
    logic [16:0] parity_sum;
    logic [15:0] parity_errors_next;

    // REQUEST SIDE
    // The held fields have no reset. A bx reset in mid-handshake then leaves
    // them intact for the two clk_core cycles in which the core side can
    // still see the old request.
    sync_2ff u_acknowledge_sync (
        .clk(clk_bx),
        .reset_n(bx_rst_n),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    always_ff @(posedge clk_bx or negedge bx_rst_n) begin
        if (!bx_rst_n) begin
            request_pending <= 1'b0;
        end else if (core_reset_seen_bx | acknowledge_seen) begin
            request_pending <= 1'b0;
        end else if (request_valid) begin
            request_pending <= 1'b1;
        end
    end

    // The decoder raises request_valid only while request_busy is low
    always_ff @(posedge clk_bx) begin
        if (request_valid) begin
            held_write <= request_write;
            held_address <= request_address;
            held_data <= request_data;
        end
    end

    assign request_busy = request_pending | acknowledge_seen;

    // ACKNOWLEDGE SIDE
    sync_2ff u_request_sync (
        .clk(clk_core),
        .reset_n(core_rst_n),
        .d(request_pending),
        .q(request_seen)
    );

    // reply_taken stays high for two clk_core cycles, so a new access waits
    // for it to fall before it can raise reply_valid again.
    assign execute = request_seen & ~acknowledge & ~reply_valid & ~reply_taken & ~bx_reset_seen_core;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else if (execute) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // ACCESS DECODE
    assign address_known = (held_address <= ADDRESS_PARITY_ERRORS);
    assign latency_in_range = (held_data >= LATENCY_MIN) & (held_data <= LATENCY_MAX);
    assign rejected = ~address_known | (held_write & (held_address == ADDRESS_LATENCY) & ~latency_in_range);
    assign write_enable = execute & held_write & ~rejected;

    always_comb begin
        latency_next = latency;
        format_next = format;
        straw_mask0_next = straw_mask0;
        straw_mask1_next = straw_mask1;
        straw_mask2_next = straw_mask2;
        straw_mask3_next = straw_mask3;
        if (write_enable) begin
            case (held_address)
                ADDRESS_LATENCY: latency_next = held_data[7:0];
                ADDRESS_FORMAT: format_next = held_data[1:0];
                ADDRESS_MASK0: straw_mask0_next = held_data[11:0];
                ADDRESS_MASK1: straw_mask1_next = held_data[11:0];
                ADDRESS_MASK2: straw_mask2_next = held_data[11:0];
                ADDRESS_MASK3: straw_mask3_next = held_data[11:0];
                default: ;
            endcase
        end
    end

    // PARITY ERROR COUNT
    // A write clears the count first, so blocks counted at the same edge
    // are kept. The clear selects after the adder, which keeps the request
    // fields from clk_bx off the carry chain. A write to this address is
    // never rejected, so the clear leaves out the latency range check.
    assign parity_clear = execute & held_write & (held_address == ADDRESS_PARITY_ERRORS);
    assign parity_sum = {1'b0, parity_errors} + 17'(parity_blocks);
    assign parity_errors_next = parity_clear ? 16'(parity_blocks) : (parity_sum[16] ? 16'hFFFF : parity_sum[15:0]);

    // Reply value is read from the next-state registers, except the parity
    // count, which replies with its value before the access.
    always_comb begin
        case (held_address)
            ADDRESS_LATENCY: value_after = {8'd0, latency_next};
            ADDRESS_FORMAT: value_after = {14'd0, format_next};
            ADDRESS_MASK0: value_after = {4'd0, straw_mask0_next};
            ADDRESS_MASK1: value_after = {4'd0, straw_mask1_next};
            ADDRESS_MASK2: value_after = {4'd0, straw_mask2_next};
            ADDRESS_MASK3: value_after = {4'd0, straw_mask3_next};
            ADDRESS_PARITY_ERRORS: value_after = held_write ? 16'd0 : parity_errors;
            default: value_after = '0;
        endcase
    end

    // REGISTER FILE
    // The gate opens for every access and every counted block. Reads and
    // rejected writes load unchanged values, which keeps the request fields
    // from clk_bx out of the enable. It is also open in reset, because a
    // reset that is low from the start has no falling edge, and simulation
    // then clears these flops only at a clock edge.
    wire registers_clk;

    clock_gate u_gate_registers (
        .clk(clk_core),
        .enable(execute | (parity_blocks != 3'd0) | ~core_rst_n),
        .test_enable(scan_enable),
        .gated_clk(registers_clk)
    );

    always_ff @(posedge registers_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            latency <= LATENCY_RESET;
            format <= '0;
            straw_mask0 <= '0;
            straw_mask1 <= '0;
            straw_mask2 <= '0;
            straw_mask3 <= '0;
            parity_errors <= '0;
        end else begin
            latency <= latency_next;
            format <= format_next;
            straw_mask0 <= straw_mask0_next;
            straw_mask1 <= straw_mask1_next;
            straw_mask2 <= straw_mask2_next;
            straw_mask3 <= straw_mask3_next;
            parity_errors <= parity_errors_next;
        end
    end

    // REPLY WORD
    wire reply_clk;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reply_valid <= 1'b0;
        end else if (execute) begin
            reply_valid <= 1'b1;
        end else if (reply_taken) begin
            reply_valid <= 1'b0;
        end
    end

    clock_gate u_gate_reply (
        .clk(clk_core),
        .enable(execute | ~core_rst_n),
        .test_enable(scan_enable),
        .gated_clk(reply_clk)
    );

    always_ff @(posedge reply_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reply_word <= '0;
        end else begin
            reply_word <= {2'b11, 5'd2, held_write, rejected, held_address, 1'b0, value_after};
        end
    end

endmodule

`default_nettype wire
