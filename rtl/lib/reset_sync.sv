// Reset synchronizer with asynchronous assertion and synchronous release.
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire scan_mode,
    output wire reset_n_out
);

    logic meta;
    logic released;

    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            meta <= 1'b0;
            released <= 1'b0;
        end else begin
            meta <= 1'b1;
            released <= meta;
        end
    end

    // Scan mode hands the pin reset straight through to keep it controllable.
    assign reset_n_out = scan_mode ? reset_n_in : released;

endmodule

`default_nettype wire
