// Frame buffer of release 2.0 beside release 1.1's, compared through core resets that follow reads.
`timescale 1ns/1ps
`default_nettype none

module frame_buffer_lockstep_tb;

    localparam realtime CORE_PERIOD = 7.272ns;
    localparam int      MACROS = 4;
    localparam int      QUEUE_DEPTH = 4;
    localparam int      MISMATCHES_SHOWN = 10;

    int resets = 400;
    int seed = 1;

    // CLOCKS AND RESETS
    bit  clk_core = 1'b0;
    bit  core_reset_n = 1'b0;
    wire clk_core_root;
    wire clk_up;
    wire core_rst_n;
    wire up_rst_n;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    // The top's own divider and synchronizers, so that clk_up stops after a
    // core reset exactly as in the design.
    r20_clock_control u_clock_control (
        .clk_core(clk_core),
        .clk_bx(1'b0),
        .scan_clk(1'b0),
        .scan_mode(1'b0),
        .core_reset_n(core_reset_n),
        .bx_reset_n(1'b1),
        .clk_core_root(clk_core_root),
        .clk_bx_root(),
        .clk_up_root(clk_up),
        .core_rst_n(core_rst_n),
        .up_rst_n(up_rst_n),
        .bx_rst_n(),
        .core_reset_seen_bx(),
        .bx_reset_seen_core()
    );

    // BOTH RELEASES
    logic        write_valid;
    logic [31:0] write_data = '0;
    logic        write_change;
    logic        commit;
    logic        reserve;
    wire         word_pop;

    wire         new_space_ok;
    wire         new_word_valid;
    wire  [31:0] new_word_data;
    wire         reference_space_ok;
    wire         reference_word_valid;
    wire  [31:0] reference_word_data;

    r20_frame_buffer u_release_2_0 (
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .scan_enable(1'b0),
        .write_valid(write_valid),
        .write_data(write_data),
        .write_change(write_change),
        .commit(commit),
        .reserve(reserve),
        .space_ok(new_space_ok),
        .clk_up(clk_up),
        .up_rst_n(up_rst_n),
        .word_valid(new_word_valid),
        .word_data(new_word_data),
        .word_pop(word_pop)
    );

    r11_frame_buffer u_release_1_1 (
        .clk_core(clk_core_root),
        .core_rst_n(core_rst_n),
        .write_valid(write_valid),
        .write_data(write_data),
        .commit(commit),
        .reserve(reserve),
        .space_ok(reference_space_ok),
        .clk_up(clk_up),
        .up_rst_n(up_rst_n),
        .word_valid(reference_word_valid),
        .word_data(reference_word_data),
        .word_pop(word_pop)
    );

    // WRITE SIDE
    // The driver writes frames as the merger does: a reserve, then 6 to 26
    // words with gaps and a commit with the last word. Its inputs are planned
    // one cycle ahead, because write_change must be high before every edge at
    // which write_valid or write_data changes, and in every write cycle. A
    // core reset drops the planned change, so that write_data stays as it was
    // until the next announced change.
    typedef enum logic [1:0] {IDLE, RESERVED, WRITING} frame_state_t;

    frame_state_t frame_state;
    int           frame_wait;
    int           words_left;
    int           gap_rate;
    logic         planned_valid;
    logic [31:0]  planned_data = '0;
    logic         planned_commit;

    always @(posedge clk_core_root or negedge core_rst_n) begin
        logic        next_valid;
        logic [31:0] next_data;
        logic        next_commit;
        if (!core_rst_n) begin
            write_valid <= 1'b0;
            write_change <= 1'b0;
            commit <= 1'b0;
            reserve <= 1'b0;
            planned_valid <= 1'b0;
            planned_data <= write_data;
            planned_commit <= 1'b0;
            frame_state <= IDLE;
            frame_wait <= 4;
        end else begin
            write_valid <= planned_valid;
            write_data <= planned_data;
            commit <= planned_commit;
            reserve <= 1'b0;

            next_valid = 1'b0;
            next_data = planned_data;
            next_commit = 1'b0;
            case (frame_state)
                IDLE: begin
                    if (frame_wait > 0) begin
                        frame_wait <= frame_wait - 1;
                    end else if (new_space_ok && $urandom_range(3) == 0) begin
                        reserve <= 1'b1;
                        frame_state <= RESERVED;
                        frame_wait <= $urandom_range(6);
                    end
                end
                RESERVED: begin
                    if (frame_wait > 0) begin
                        frame_wait <= frame_wait - 1;
                    end else begin
                        frame_state <= WRITING;
                        words_left <= $urandom_range(26, 6);
                    end
                end
                WRITING: begin
                    if ($urandom_range(7) >= gap_rate) begin
                        next_valid = 1'b1;
                        next_data = $urandom;
                        next_commit = words_left == 1;
                        words_left <= words_left - 1;
                        if (words_left == 1) begin
                            frame_state <= IDLE;
                            frame_wait <= 4 + $urandom_range(40);
                        end
                    end
                end
                default: frame_state <= IDLE;
            endcase

            // Data also move between frames, as the merger's word follows
            // the head of a receive FIFO. Some changes are announced without
            // a change.
            if (!next_valid && $urandom_range(7) == 0) begin
                next_data = $urandom;
            end
            write_change <= next_valid != planned_valid || next_data != planned_data || planned_valid
                            || $urandom_range(15) == 0;
            planned_valid <= next_valid;
            planned_data <= next_data;
            planned_commit <= next_commit;
        end
    end

    // READ SIDE
    int pop_rate;
    bit pop_wish;

    always @(posedge clk_up) begin
        pop_wish <= $urandom_range(7) < pop_rate;
    end

    assign word_pop = new_word_valid & pop_wish;

    // READS AND RESETS SEEN ON CLK_UP
    // A read issued at one clk_up edge is captured at the next. The case of
    // interest is that next edge arriving while up_rst_n is already low.
    bit [MACROS-1:0]      read_seen = '0;
    bit [MACROS-1:0]      capture_loaded = '0;
    bit [QUEUE_DEPTH-1:0] queue_loaded = '0;
    bit [MACROS-1:0]      read_at_edge = '0;
    int                   reads_caught [MACROS] = '{default: 0};

    always @(posedge clk_up) begin
        for (int m = 0; m < MACROS; m++) begin
            if (!up_rst_n && read_at_edge[m]) begin
                reads_caught[m]++;
            end
        end
        read_at_edge <= u_release_1_1.macro_read_enable;
        read_seen <= read_seen | u_release_1_1.macro_read_enable;
        capture_loaded <= capture_loaded | read_seen;
        if (up_rst_n && u_release_1_1.read_captured) begin
            queue_loaded[u_release_1_1.queue_write_pointer] <= 1'b1;
        end
    end

    // COMPARISON
    // Every clk_up edge is also a clk_core edge, so the registers of both
    // domains are sampled at every clk_core edge, with the values settled
    // since the edge before. A register is compared once it has been loaded
    // from known data in release 1.1, and the outputs from the first edge
    // after the power-up reset.
    bit     judged = 1'b0;
    int     trial = 0;
    int     trial_mismatches = 0;
    longint compares = 0;
    longint mismatches = 0;
    string  trial_kind = "power-up";
    longint mismatches_by_name [string];

    task automatic compare(input string name, input logic [31:0] new_value, input logic [31:0] reference_value);
        compares++;
        if (new_value !== reference_value) begin
            mismatches++;
            trial_mismatches++;
            if (!mismatches_by_name.exists(name)) begin
                mismatches_by_name[name] = 0;
            end
            mismatches_by_name[name]++;
            if (mismatches <= MISMATCHES_SHOWN) begin
                $display("MISMATCH at %0.3f ns, reset %0d (%s): %s is %h in release 2.0 and %h in release 1.1",
                         $realtime, trial, trial_kind, name, new_value, reference_value);
            end
        end
    endtask

    always @(posedge clk_core_root) begin
        if (!judged) begin
            judged <= core_reset_n && core_rst_n && up_rst_n;
        end else begin
            compare("space_ok", 32'(new_space_ok), 32'(reference_space_ok));
            compare("word_valid", 32'(new_word_valid), 32'(reference_word_valid));
            if (&queue_loaded) begin
                compare("word_data", new_word_data, reference_word_data);
            end
            compare("macro_write_address", 32'(u_release_2_0.macro_write_address),
                    32'(u_release_1_1.macro_write_address));
            compare("macro_write_data", u_release_2_0.macro_write_data, u_release_1_1.macro_write_data);
            for (int m = 0; m < MACROS; m++) begin
                if (capture_loaded[m]) begin
                    compare($sformatf("captured_data[%0d]", m), u_release_2_0.captured_data[m],
                            u_release_1_1.captured_data[m]);
                end
            end
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (queue_loaded[i]) begin
                    compare($sformatf("queue[%0d]", i), u_release_2_0.queue[i], u_release_1_1.queue[i]);
                end
            end
        end
    end

    // RESET SEQUENCE
    // Two resets in three follow a read by 0.2 to 6 ns, before the next clk_up
    // edge, and the rest come at a random time. Each reset and the traffic
    // after it form one trial, which passes when nothing differs.
    int passed = 0;
    int failed = 0;
    int after_read = 0;

    task automatic close_trial();
        if (trial_mismatches == 0) begin
            passed++;
        end else begin
            failed++;
            $display("reset %0d (%s): %0d mismatches", trial, trial_kind, trial_mismatches);
        end
        trial++;
        trial_mismatches = 0;
    endtask

    task automatic core_reset();
        core_reset_n = 1'b0;
        #($urandom_range(150) * 1ns + 233ns);
        @(negedge clk_core);
        core_reset_n = 1'b1;
    endtask

    initial begin
        int waited;
        void'($value$plusargs("resets=%d", resets));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $assertoff;
        gap_rate = 2;
        pop_rate = 4;

        core_reset();
        wait (judged);
        $asserton;

        // One segment in four is long enough for the read pointer to reach
        // every macro, because a core reset starts it again at macro 0.
        repeat (resets) begin
            if ($urandom_range(3) == 0) begin
                repeat ($urandom_range(8000, 1000)) @(posedge clk_core);
            end else begin
                repeat ($urandom_range(400, 20)) @(posedge clk_core);
            end
            close_trial();
            gap_rate = $urandom_range(6);
            pop_rate = $urandom_range(8);

            trial_kind = "at random";
            if ($urandom_range(2) != 0) begin
                for (waited = 0; waited < 400; waited++) begin
                    @(posedge clk_up);
                    #0.1ns;
                    if (read_at_edge != '0) begin
                        break;
                    end
                end
                if (waited < 400) begin
                    trial_kind = "after a read";
                    after_read++;
                    #($urandom_range(58) * 0.1ns);
                end
            end else begin
                #($urandom_range(100) * 0.1ns);
            end
            core_reset();
        end

        repeat (400) @(posedge clk_core);
        close_trial();

        $display("frame buffer lockstep: %0d resets, %0d of them just after a read", resets, after_read);
        $display("frame buffer lockstep: reads captured with up_rst_n low, by macro: %0d %0d %0d %0d",
                 reads_caught[0], reads_caught[1], reads_caught[2], reads_caught[3]);
        $display("frame buffer lockstep: %0d compares, %0d mismatches", compares, mismatches);
        foreach (mismatches_by_name[name]) begin
            $display("frame buffer lockstep: %0d mismatches of %s", mismatches_by_name[name], name);
        end
        for (int m = 0; m < MACROS; m++) begin
            if (reads_caught[m] == 0) begin
                $display("no read of macro %0d was captured with up_rst_n low, so its case was not reached", m);
                failed++;
            end
        end
        if (compares == 0) begin
            $display("nothing was compared");
            failed++;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // WATCHDOG
    initial begin
        #50ms;
        $display("watchdog: the run did not end");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
