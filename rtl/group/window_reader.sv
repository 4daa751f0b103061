// Window dispatch, the three ring reads and the row parity check.
module window_reader
  import jodhpur_pkg::*;
(
  input  wire                          clk_core,
  input  wire                          core_reset_n,
  input  wire                          trigger_valid,
  input  wire  [ROW_BITS-1:0]          trigger_row,
  input  wire  [STRAWS_PER_GROUP-1:0]  config_straw_mask,
  input  wire  [1:0]                   config_format,
  input  wire                          scan_enable,
  output logic                         trigger_ready,
  output logic                         read_enable,
  output logic [ROW_BITS-1:0]          read_address,
  input  wire  [RING_BITS-1:0]         read_data,
  output logic [HIT_BITS-1:0]          row_hits,
  output logic                         row_valid,
  output logic                         window_valid,
  output logic [ROW_BITS-1:0]          window_row,
  output logic [STRAWS_PER_GROUP-1:0]  window_mask,
  output logic [1:0]                   window_format,
  output logic [WINDOW_ROWS-1:0]       window_parity_error
);

  localparam int WIDE_DATA_BITS = RING_WIDE_BITS - 1;
  localparam int NARROW_DATA_BITS = HIT_BITS - 3 * WIDE_DATA_BITS;
  localparam logic [2:0] HOLD_COUNT = 3'(WINDOW_INTERVAL - 2);

  logic [2:0]                  ready_count;
  logic                        accept;
  logic [4:0]                  phase;             // bit i is high in cycle i after dispatch
  logic [ROW_BITS-1:0]         dispatch_row;
  logic [STRAWS_PER_GROUP-1:0] dispatch_mask;
  logic [1:0]                  dispatch_format;
  logic [RING_BITS-1:0]        captured;
  logic [RING_MACROS-1:0]      word_error;
  logic                        row_error;
  logic [1:0]                  earlier_errors;    // rows t+1 and t while row t+2 is captured
  logic                        read_done;         // the ring was read at the last edge
  logic                        context_enable;
  logic                        read_gate_enable;
  logic                        clk_context;
  logic                        clk_read;

  // READY
  // After an accept the flag is low at the next five edges and high again at the sixth.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_count <= '0;
      trigger_ready <= 1'b0;
    end else if (accept) begin
      ready_count <= HOLD_COUNT;
      trigger_ready <= 1'b0;
    end else if (!trigger_ready) begin
      if (ready_count == '0) begin
        trigger_ready <= 1'b1;
      end else begin
        ready_count <= ready_count - 1'b1;
      end
    end
  end

  assign accept = trigger_valid & trigger_ready;

  // CLOCK GATES
  // The read address moves at the dispatch and the three reads. The capture follows the macro
  // outputs, which change only at an edge that reads, so it needs the edge after each read too.
  // Both enables take trigger_valid in place of the accept, because the port arrives at half the
  // period and the accept's fanout would push the enable past the gates' setup budget.
  assign context_enable = trigger_valid | phase[4];
  assign read_gate_enable = trigger_valid | read_enable | read_done;

  clock_gate u_gate_context (
    .clk         (clk_core),
    .enable      (context_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_context)
  );

  clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (read_gate_enable),
    .test_enable (scan_enable),
    .gated_clk   (clk_read)
  );

  // These flags have no reset, so that a row read just before a core reset is still captured
  // and encoded, as on the free clock.
  always_ff @(posedge clk_core) begin
    read_done <= read_enable;
    row_valid <= read_done;
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk_context) begin
    if (accept) begin
      dispatch_row <= trigger_row;
      dispatch_mask <= config_straw_mask;
      dispatch_format <= config_format;
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      phase <= '0;
      read_enable <= 1'b0;
    end else begin
      phase <= {phase[3:0], accept};
      read_enable <= accept | phase[0] | phase[1];
    end
  end

  // READ ADDRESS
  always_ff @(posedge clk_read) begin
    if (accept) begin
      read_address <= trigger_row;
    end else if (read_enable) begin
      read_address <= read_address + 1'b1;
    end
  end

  // B_DOUT goes straight into flops with no logic in front, because the read access alone takes
  // 5.3 to 5.5 ns of the cycle at the slow corner.
  always_ff @(posedge clk_read) begin
    captured <= read_data;
  end

  // ROW DATA AND PARITY
  for (genvar m = 0; m < 3; m++) begin : g_wide
    assign row_hits[WIDE_DATA_BITS*m +: WIDE_DATA_BITS] = captured[RING_WIDE_BITS*m +: WIDE_DATA_BITS];
    assign word_error[m] = ^captured[RING_WIDE_BITS*m +: RING_WIDE_BITS];
  end

  assign row_hits[3*WIDE_DATA_BITS +: NARROW_DATA_BITS] = captured[3*RING_WIDE_BITS +: NARROW_DATA_BITS];
  assign word_error[3] = ^captured[3*RING_WIDE_BITS +: RING_NARROW_BITS];
  assign row_error = |word_error;

  always_ff @(posedge clk_core) begin
    earlier_errors <= {row_error, earlier_errors[1]};
  end

  // WINDOW CONTEXT
  always_ff @(posedge clk_context) begin
    if (phase[4]) begin
      window_row <= dispatch_row;
      window_mask <= dispatch_mask;
      window_format <= dispatch_format;
      window_parity_error <= {row_error, earlier_errors};
    end
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= phase[4];
    end
  end

endmodule
