// CRC-16/CCITT-FALSE update over one data word, most significant bit first.
`default_nettype none

module crc16_word #(
    parameter int WIDTH = 32
) (
    input  wire  [15:0]      crc_in,
    input  wire  [WIDTH-1:0] data,
    output logic [15:0]      crc_out
);

    // Serial form of polynomial 0x1021; synthesis folds it into one XOR tree.
    always_comb begin
        crc_out = crc_in;
        for (int i = WIDTH - 1; i >= 0; i--) begin
            if (crc_out[15] ^ data[i]) begin
                crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
            end else begin
                crc_out = {crc_out[14:0], 1'b0};
            end
        end
    end

endmodule

`default_nettype wire
