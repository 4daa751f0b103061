`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 3.636;
  localparam real BX_HALF = 12.5;
  localparam real SCAN_HALF = 20.0;
  localparam real CORE_RESET_NS = 32 * 2 * CORE_HALF;    // 32 clk_core cycles
  localparam real BX_RESET_NS = 8 * 2 * BX_HALF;         // 8 clk_bx cycles
  localparam real END_NS = 4500.0;
  localparam int FIRST_TRIGGER = 106;                    // after the warm-up of L + 3 at the reset latency

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_bx = 1'b0;
  logic scan_clk = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(BX_HALF) clk_bx = ~clk_bx;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // RESETS
  // Both pins fall at 1 ns, once every process waits on its edge, and rise
  // again just after their minimum length, away from a rising edge of their
  // own clock.
  localparam real RESET_START = 1.0;
  localparam real BX_RELEASE = RESET_START + BX_RESET_NS + 5.0;
  localparam real CORE_RELEASE = RESET_START + CORE_RESET_NS + 0.5;
  logic core_reset_n = 1'b1;
  logic bx_reset_n = 1'b1;
  initial begin
    #(RESET_START);
    core_reset_n = 1'b0;
    bx_reset_n = 1'b0;
    #(BX_RELEASE - RESET_START) bx_reset_n = 1'b1;
  end
  initial begin
    #(CORE_RELEASE) core_reset_n = 1'b1;
  end

  // TOP STIMULUS
  logic [431:0] hit_data = '0;
  logic [1:0] downlink_data = 2'b00;
  int crossing = -1;

  always @(posedge clk_bx) begin
    if (bx_reset_n) begin
      crossing <= crossing + 1;
    end
  end

  // Inputs change 2 ns after the edge that sampled them.
  always @(posedge clk_bx) begin
    #2.0;
    for (int bit_index = 0; bit_index < 432; bit_index++) begin
      hit_data[bit_index] = ($urandom % 6) == 0;
    end
    downlink_data[1] = bx_reset_n && crossing + 1 >= FIRST_TRIGGER && (crossing + 1 - FIRST_TRIGGER) % 4 == 0
                       && crossing + 1 < FIRST_TRIGGER + 24;
  end

  wire [15:0] uplink_data;
  wire        uplink_clk;
  wire [15:0] scan_out;

  jodhpur_src u_top (
    .clk_core      (clk_core),
    .clk_bx        (clk_bx),
    .scan_clk      (scan_clk),
    .core_reset_n  (core_reset_n),
    .bx_reset_n    (bx_reset_n),
    .hit_data      (hit_data),
    .downlink_data (downlink_data),
    .uplink_data   (uplink_data),
    .uplink_clk    (uplink_clk),
    .scan_mode     (1'b0),
    .scan_enable   (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // PARTITION STIMULUS
  // The partitions get their resets as the top's synchronizers give them,
  // asserted with the pin and released two edges of their own clock later.
  logic [1:0] group_core_sync = 2'b00;
  logic [1:0] group_bx_sync = 2'b00;
  always @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) group_core_sync <= 2'b00;
    else group_core_sync <= {group_core_sync[0], 1'b1};
  end
  always @(posedge clk_bx or negedge bx_reset_n) begin
    if (!bx_reset_n) group_bx_sync <= 2'b00;
    else group_bx_sync <= {group_bx_sync[0], 1'b1};
  end
  wire group_core_reset_n = group_core_sync[1];
  wire group_bx_reset_n = group_bx_sync[1];

  logic [7:0] crossing_row = 8'd0;
  always @(posedge clk_bx or negedge group_bx_reset_n) begin
    if (!group_bx_reset_n) crossing_row <= 8'd0;
    else crossing_row <= crossing_row + 8'd1;
  end

  // Windows start 8 rows behind the row being written, so every window
  // row has been written since the reset.
  logic        trigger_valid = 1'b0;
  logic [7:0]  trigger_row = 8'd0;
  logic [11:0] config_straw_mask = 12'd0;
  logic [1:0]  config_format = 2'd0;
  always @(posedge clk_core) begin
    #0.5;
    trigger_valid = group_core_reset_n && crossing_row >= 8'd12;
    trigger_row = crossing_row - 8'd8;
    config_straw_mask = ($urandom % 4 == 0) ? 12'($urandom) : 12'd0;
    config_format = 2'($urandom);
  end

  wire [3:0]  trigger_ready;
  wire [3:0]  group_valid;
  wire [3:0]  group_last;
  wire [31:0] group_data [4];
  wire [2:0]  group_scan_out [4];

  for (genvar group = 0; group < 4; group++) begin : groups
    straw_group u_group (
      .clk_core          (clk_core),
      .clk_bx            (clk_bx),
      .core_reset_n      (group_core_reset_n),
      .bx_reset_n        (group_bx_reset_n),
      .hit_data          (hit_data[108*group +: 108]),
      .crossing_row      (crossing_row),
      .trigger_valid     (trigger_valid),
      .trigger_row       (trigger_row),
      .trigger_ready     (trigger_ready[group]),
      .group_valid       (group_valid[group]),
      .group_last        (group_last[group]),
      .group_data        (group_data[group]),
      .config_straw_mask (config_straw_mask),
      .config_format     (config_format),
      .scan_enable       (1'b0),
      .scan_in           (3'b000),
      .scan_out          (group_scan_out[group])
    );
  end

  // CHECKS
  // Every control output is sampled every 0.5 ns from the release of its
  // level's core reset to the end of the run.
  // scan_out is not sampled: in functional mode it shows the last flop of a
  // chain, which can be a datapath register without reset.
  localparam int OUTPUTS = 14;                           // two top ports, then three for each group
  string output_name [OUTPUTS];
  int unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  real last_unknown [OUTPUTS];
  int samples = 0;
  int unknown = 0;
  int group_words = 0;
  int top_halves = 0;

  initial begin
    output_name[0] = "uplink_data";
    output_name[1] = "uplink_clk";
    for (int group = 0; group < 4; group++) begin
      output_name[2 + 3*group] = $sformatf("u_group%0d trigger_ready", group);
      output_name[3 + 3*group] = $sformatf("u_group%0d group_valid", group);
      output_name[4 + 3*group] = $sformatf("u_group%0d group_last", group);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
    end
  end

  task automatic sample(input int index, input logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      unknown_count[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  initial begin
    #(CORE_RELEASE);
    forever begin
      sample(0, 64'(uplink_data));
      sample(1, 64'(uplink_clk));
      #0.5;
    end
  end

  initial begin
    @(posedge group_core_reset_n);
    forever begin
      for (int group = 0; group < 4; group++) begin
        sample(2 + 3*group, 64'(trigger_ready[group]));
        sample(3 + 3*group, 64'(group_valid[group]));
        sample(4 + 3*group, 64'(group_last[group]));
      end
      #0.5;
    end
  end

  // TRAFFIC
  always @(posedge clk_core) begin
    if (group_valid[0] === 1'b1) group_words++;
  end
  always @(posedge uplink_clk) begin
    if (uplink_data !== 16'h0000) top_halves++;
  end

  initial begin
    #(END_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        $display("four_state: %s unknown in %0d samples from %0.3f to %0.3f ns",
                 output_name[index], unknown_count[index], first_unknown[index], last_unknown[index]);
      end
    end
    $display("four_state: %0d samples, %0d unknown, %0d group words, %0d non-idle uplink halves",
             samples, unknown, group_words, top_halves);
    // A top that sends no frame still has its idle uplink checked, so that
    // case is reported and not failed.
    if (top_halves == 0) begin
      $display("four_state: note: no frame reached the uplink, only idle words were checked there");
    end
    if (unknown == 0 && group_words > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
