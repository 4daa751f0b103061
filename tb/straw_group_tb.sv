// Partition testbench, checked against the blocks of the model.
`timescale 1ns / 1ps

module straw_group_tb;

    localparam real CORE_HALF_PERIOD = 3.636;
    localparam real BX_HALF_PERIOD = 12.5;
    localparam int CORE_RESET_CYCLES = 32;
    localparam int MAX_CROSSINGS = 8192;
    localparam int MAX_WORDS = 32768;
    localparam int TABLE_OFFSET = 16;
    localparam int BLOCK_STRIDE = 6;
    localparam logic [31:0] MAGIC = 32'h4A53_4743;
    localparam logic [31:0] INVALID = 32'hFFFF_FFFF;
    localparam int QUEUE_DEPTH = 16;
    localparam int TARGET_DEPTH = 64;
    localparam int MIN_AGE = 8;
    localparam int AGE_SPAN = 193;                 // ages 8 to 200
    localparam int LATENCY_LIMIT = 19;
    localparam int WINDOW_INTERVAL = 6;
    localparam int BLOCK_TIMEOUT = 40;
    localparam int DRAIN_CYCLES = 60;
    localparam int MAX_ERRORS = 10;
    localparam int FIRST_TARGET = 100;             // the power-up resets get no targeted window
    localparam int DIRECTED_COUNT_WORD = 15;
    localparam int MAX_DIRECTED = 32;
    localparam int DENSE_STRAWS = 12;
    localparam int RECORD_BITS = 13;
    localparam int ENTRY_BITS = 17;
    localparam int MAX_SCHEDULE = 128;
    localparam logic [15:0] SCHEDULE_MAGIC = 16'h4F50;

    // DUT PORTS
    logic          clk_core = 1'b0;
    logic          clk_bx = 1'b0;
    logic          core_reset_n = 1'b1;
    logic          bx_reset_n = 1'b1;
    logic [107:0]  hit_data = '0;
    logic [7:0]    crossing_row = '0;
    logic          trigger_valid = 1'b0;
    logic [7:0]    trigger_row = '0;
    wire           trigger_ready;
    wire           group_valid;
    wire           group_last;
    wire  [31:0]   group_data;
    logic [11:0]   config_straw_mask = '0;
    logic [1:0]    config_format = '0;
    logic          scan_enable = 1'b0;
    logic [2:0]    scan_in = '0;
    wire  [2:0]    scan_out;

    straw_group dut (
        .clk_core          (clk_core),
        .clk_bx            (clk_bx),
        .core_reset_n      (core_reset_n),
        .bx_reset_n        (bx_reset_n),
        .hit_data          (hit_data),
        .crossing_row      (crossing_row),
        .trigger_valid     (trigger_valid),
        .trigger_row       (trigger_row),
        .trigger_ready     (trigger_ready),
        .group_valid       (group_valid),
        .group_last        (group_last),
        .group_data        (group_data),
        .config_straw_mask (config_straw_mask),
        .config_format     (config_format),
        .scan_enable       (scan_enable),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // CLOCKS
    initial forever #(CORE_HALF_PERIOD) clk_core = ~clk_core;

    initial begin
        #1.3;
        forever #(BX_HALF_PERIOD) clk_bx = ~clk_bx;
    end

    // CASE DATA
    logic [111:0] stimulus [0:MAX_CROSSINGS-1];
    logic [31:0]  expected [0:MAX_WORDS-1];
    string        test_name = "";
    int           crossing_count = 0;
    int           config_count = 0;
    logic [63:0]  schedule [0:MAX_SCHEDULE];      // {offer cycle, accept cycle, crossing} from entry 1

    // RUN STATE
    int           crossing = 0;             // last crossing driven on hit_data
    int           cycle = 0;                // clk_core rising edges so far
    bit           stimulus_done = 1'b0;
    bit           always_offer = 1'b0;
    bit           config_every_cycle = 1'b0;
    bit           targets_only = 1'b0;
    bit           operating = 1'b0;
    int           errors = 0;
    logic [31:0]  random_state = 32'h1234_5678;

    // EXPECTED BLOCKS
    logic [31:0]  queue_words [0:QUEUE_DEPTH-1][0:BLOCK_STRIDE-1];
    int           queue_length [0:QUEUE_DEPTH-1];
    int           queue_cycle [0:QUEUE_DEPTH-1];
    int           queue_crossing [0:QUEUE_DEPTH-1];
    int           queue_config [0:QUEUE_DEPTH-1];
    bit           queue_directed [0:QUEUE_DEPTH-1];
    logic [31:0]  block_seen [0:BLOCK_STRIDE-1];
    int           queue_head = 0;
    int           queue_tail = 0;
    int           queue_fill = 0;
    int           word_position = 0;

    // TARGETED WINDOWS
    int           targets [0:TARGET_DEPTH-1];
    int           target_config [0:TARGET_DEPTH-1];    // -1 for any config
    int           target_head = 0;
    int           target_tail = 0;
    int           targets_hit = 0;

    // SCHEDULED WINDOWS
    int           schedule_count = 0;
    int           schedule_head = 0;
    int           window_start = -1;
    int           window_end = -1;
    real          window_start_ns = 0.0;
    real          window_end_ns = 0.0;

    // DIRECTED WINDOWS
    int           directed_count = 0;
    int           directed_crossing [0:MAX_DIRECTED-1];
    int           directed_config [0:MAX_DIRECTED-1];
    int           directed_checked = 0;
    int           directed_dense = 0;
    int           directed_sparse = 0;
    int           directed_unhit_records = 0;
    int           directed_field_errors = 0;

    // RESET CONTROL
    int           bx_resets_started = 0;
    bit           core_reset_request = 1'b0;
    int           reset_phase = 0;
    int           release_cycle = -1;
    int           core_resets_done = 0;
    int           first_accepts_after_release = 0;
    int           worst_release_delay = 0;

    // FIGURES AND COUNTS
    int           windows_accepted = 0;
    int           windows_checked = 0;
    int           words_checked = 0;
    int           worst_latency = 0;
    int           best_latency = 1000;
    int           worst_interval = 0;
    int           shortest_interval = 1000;
    int           previous_accept = -1;
    bit           offered_since_accept = 1'b0;
    int           wrap_windows = 0;
    int           data_words_seen [0:5];
    event         never_event;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int table_index(int config_id, int index);
        return TABLE_OFFSET + (config_id * crossing_count + index) * BLOCK_STRIDE;
    endfunction

    function automatic bit window_known(int config_id, int index);
        if (index < 0 || index >= crossing_count)
            return 1'b0;
        return expected[table_index(config_id, index)] != INVALID;
    endfunction

    task automatic report_error(input string reason);
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR %s (cycle %0d, crossing %0d, time %0t)", reason, cycle, crossing, $time);
        if (errors == MAX_ERRORS)
            finish_fail("too many errors, the first ones are above");
    endtask

    // $finish ends the run only after this time step, so the caller is parked
    // to keep it from printing anything after the verdict.
    task automatic finish_fail(input string reason);
        $display("BENCH FAIL %s (cycle %0d, crossing %0d, time %0t)", reason, cycle, crossing, $time);
        $finish;
        @(never_event);
    endtask

    function automatic bit control_bx_reset(int index);
        if (index < 0 || index >= crossing_count)
            return 1'b0;
        return stimulus[index][108];
    endfunction

    task automatic add_target(int index, int config_id = -1);
        if (target_tail - target_head >= TARGET_DEPTH)
            return;
        targets[target_tail % TARGET_DEPTH] = index;
        target_config[target_tail % TARGET_DEPTH] = config_id;
        target_tail++;
    endtask

    // CROSSING DRIVER
    task automatic drive_crossing(int index);
        hit_data = stimulus[index][107:0];
        crossing_row = index[7:0];

        // every other bx reset falls after the falling edge of clk_bx
        if (control_bx_reset(index) && !control_bx_reset(index - 1) && index > 0) begin
            bx_resets_started++;
            if (bx_resets_started % 2 == 0)
                bx_reset_n <= #(BX_HALF_PERIOD + 1.5) 1'b0;
            else
                bx_reset_n = 1'b0;
        end else begin
            bx_reset_n = ~stimulus[index][108];
        end
        if (stimulus[index][109])
            core_reset_request = 1'b1;

        for (int d = 0; d < directed_count; d++)
            if (directed_crossing[d] == index)
                add_target(index, directed_config[d]);

        if (index == window_start)
            window_start_ns = $realtime;
        if (index == window_end)
            window_end_ns = $realtime;

        // windows on the rows around each reset edge
        if (index < FIRST_TARGET || operating)
            return;
        if (control_bx_reset(index) && !control_bx_reset(index - 1))
            add_target(index - 2);
        if (!control_bx_reset(index) && control_bx_reset(index - 1)) begin
            add_target(index - 1);
            add_target(index);
        end
        if (stimulus[index][109])
            add_target(index + 2);
        if (index % 256 >= 254 && window_known(0, index) && index < crossing_count - 20)
            add_target(index);
    endtask

    initial begin
        for (int i = 0; i < MAX_WORDS; i++)
            expected[i] = '0;
        for (int i = 0; i < 6; i++)
            data_words_seen[i] = 0;

        if (!$value$plusargs("test=%s", test_name))
            finish_fail("no +test given");
        case (test_name)
            "workload":    begin always_offer = 1'b1; random_state = 32'h0BAD_F00D; end
            "formats":     begin config_every_cycle = 1'b1; random_state = 32'h1357_9BDF; end
            "masks":       begin config_every_cycle = 1'b1; random_state = 32'h2468_ACE0; end
            "core_reset":  begin always_offer = 1'b1; random_state = 32'h3141_5926; end
            "bx_reset":    begin always_offer = 1'b1; random_state = 32'h2718_2818; end
            "both_resets": begin always_offer = 1'b1; config_every_cycle = 1'b1; random_state = 32'h1618_0339; end
            "dense_edges": begin targets_only = 1'b1; config_every_cycle = 1'b1; random_state = 32'h0DE5_E0ED; end
            "operating":   begin operating = 1'b1; random_state = 32'h0BE2_A71E; end
            default:       finish_fail({"unknown test ", test_name});
        endcase

        $readmemh({"tests/cases/group_", test_name, "_stimulus.hex"}, stimulus);
        $readmemh({"tests/cases/group_", test_name, "_expect.hex"}, expected);
        if (expected[0] != MAGIC)
            finish_fail("expected blocks not loaded");
        crossing_count = int'(expected[1]);
        config_count = int'(expected[2]);
        if (crossing_count < 300 || crossing_count > MAX_CROSSINGS || config_count < 1 || config_count > 12)
            finish_fail("case file header out of range");
        if (table_index(config_count, 0) > MAX_WORDS)
            finish_fail("case table larger than the bench memory");
        if (^stimulus[crossing_count - 1] === 1'bx)
            finish_fail("stimulus shorter than its table");

        directed_count = int'(expected[DIRECTED_COUNT_WORD]);
        if (directed_count > MAX_DIRECTED || table_index(config_count, directed_count) > MAX_WORDS)
            finish_fail("directed window list out of range");
        for (int d = 0; d < directed_count; d++) begin
            directed_crossing[d] = int'(expected[table_index(config_count, 0) + d][15:0]);
            directed_config[d] = int'(expected[table_index(config_count, 0) + d][31:16]);
            if (directed_config[d] >= config_count || !window_known(directed_config[d], directed_crossing[d]))
                finish_fail($sformatf("directed window %0d has no expected block", d));
        end
        if (targets_only && directed_count == 0)
            finish_fail("no directed windows in the case file");

        // The operating run offers each window from the cycle after the top
        // dispatches it, and holds trigger_row between windows as the top does.
        if (operating) begin
            $readmemh("tests/cases/group_operating_dispatch.hex", schedule);
            if (schedule[0][63:48] != SCHEDULE_MAGIC)
                finish_fail("window schedule not loaded");
            schedule_count = int'(schedule[0][47:32]);
            window_start = int'(schedule[0][31:16]);
            window_end = int'(schedule[0][15:0]);
            if (schedule_count < 1 || schedule_count > MAX_SCHEDULE || window_end >= crossing_count)
                finish_fail("window schedule out of range");
            for (int w = 1; w <= schedule_count; w++)
                if (!window_known(0, int'(schedule[w][15:0])))
                    finish_fail($sformatf("scheduled window %0d has no expected block", w));
        end

        // both resets fall shortly after time zero, so that every flop sees an edge
        #0.5;
        drive_crossing(0);
        core_reset_n = 1'b0;
        forever begin
            @(posedge clk_bx);
            #1;
            if (crossing + 1 >= crossing_count)
                break;
            crossing++;
            drive_crossing(crossing);
        end
        stimulus_done = 1'b1;
    end

    // CORE RESET DRIVER
    // Assertion lands 0.5 ns after a clk_core edge and release 32 periods later,
    // so the low time is exactly the minimum and the release is synchronous.
    // Mid-run resets wait, in turn, for each of the six cycles after an accept, for a
    // last word and for a middle word on the port. That way every pipeline stage and
    // output register is caught holding a window at some reset.
    initial begin
        forever begin
            @(posedge clk_core);
            if (core_reset_request) begin
                core_reset_request = 1'b0;
                #0.5;
                reset_phase = (core_resets_done + 7) % 8;
                for (int wait_cycles = 0; wait_cycles < 4 * WINDOW_INTERVAL && core_resets_done > 0; wait_cycles++) begin
                    if (reset_phase < WINDOW_INTERVAL && previous_accept >= 0 && cycle - previous_accept == reset_phase)
                        break;
                    if (reset_phase == 6 && group_valid === 1'b1 && group_last === 1'b1)
                        break;
                    if (reset_phase == 7 && group_valid === 1'b1 && group_last === 1'b0)
                        break;
                    @(posedge clk_core);
                    #0.5;
                end
                core_reset_n = 1'b0;
                repeat (CORE_RESET_CYCLES) @(posedge clk_core);
                #0.5;
                core_reset_n = 1'b1;
                if (core_resets_done > 0)
                    release_cycle = cycle;
                core_resets_done++;
            end
        end
    end

    // WATCHDOG
    initial begin
        #1;
        wait (crossing_count > 0);
        #(crossing_count * 25.0 + 5000.0);
        finish_fail("watchdog: run did not end");
    end

    // DIRECTED FIELD CHECK
    // The words are already compared as they come out. This repeats the
    // comparison field by field, so that a failing record is named by its straw.
    task automatic check_directed_fields();
        logic [31:0]  expected_header;
        logic [31:0]  seen_header;
        logic [159:0] expected_stream;
        logic [159:0] seen_stream;
        logic [16:0]  expected_field;
        logic [16:0]  seen_field;
        int           field_count;
        int           field_bits;
        string        where;

        expected_header = queue_words[queue_head][0];
        seen_header = block_seen[0];
        for (int w = 1; w < BLOCK_STRIDE; w++) begin
            expected_stream[191 - 32 * w -: 32] = queue_words[queue_head][w];
            seen_stream[191 - 32 * w -: 32] = block_seen[w];
        end
        where = $sformatf("directed window at crossing %0d (config %0d)", queue_crossing[queue_head],
                          queue_config[queue_head]);

        if (seen_header[11:0] !== expected_header[11:0])
            field_error($sformatf("%s: hit map %03h, expected %03h", where, seen_header[11:0], expected_header[11:0]));
        if (seen_header[23:20] !== expected_header[23:20])
            field_error($sformatf("%s: hit count %0d, expected %0d", where, seen_header[23:20], expected_header[23:20]));
        if (seen_header[31:27] !== expected_header[31:27])
            field_error($sformatf("%s: word count and format %b, expected %b", where, seen_header[31:27],
                                  expected_header[31:27]));

        case (expected_header[28:27])
            2'b10: begin field_count = DENSE_STRAWS; field_bits = RECORD_BITS; directed_dense++; end
            2'b01: begin field_count = int'(expected_header[23:20]); field_bits = ENTRY_BITS; directed_sparse++; end
            default: field_count = 0;
        endcase
        for (int i = 0; i < field_count; i++) begin
            expected_field = expected_stream[159 - field_bits * i -: ENTRY_BITS] >> (ENTRY_BITS - field_bits);
            seen_field = seen_stream[159 - field_bits * i -: ENTRY_BITS] >> (ENTRY_BITS - field_bits);
            if (field_bits == RECORD_BITS && !expected_header[i])
                directed_unhit_records++;
            if (seen_field !== expected_field && field_bits == RECORD_BITS)
                field_error($sformatf("%s: straw %0d record %0d/%0d/%03b, expected %0d/%0d/%03b", where, i,
                                      seen_field[12:8], seen_field[7:3], seen_field[2:0],
                                      expected_field[12:8], expected_field[7:3], expected_field[2:0]));
            else if (seen_field !== expected_field)
                field_error($sformatf("%s: entry %0d straw %0d record %0d/%0d/%03b, expected straw %0d record %0d/%0d/%03b",
                                      where, i, seen_field[16:13], seen_field[12:8], seen_field[7:3], seen_field[2:0],
                                      expected_field[16:13], expected_field[12:8], expected_field[7:3],
                                      expected_field[2:0]));
        end
        directed_checked++;
    endtask

    task automatic field_error(input string reason);
        directed_field_errors++;
        report_error(reason);
    endtask

    // OUTPUT CHECK
    task automatic check_outputs();
        logic [31:0] expected_word;
        bit expected_last;

        if (!core_reset_n) begin
            if (group_valid !== 1'b0)
                report_error("group_valid not low during core reset");
            if (group_last !== 1'b0)
                report_error("group_last not low during core reset");
            if (trigger_ready !== 1'b0)
                report_error("trigger_ready not low during core reset");
            if (queue_fill != 0)
                $display("core reset at cycle %0d drops %0d windows in flight", cycle, queue_fill);
            queue_head = 0;
            queue_tail = 0;
            queue_fill = 0;
            word_position = 0;
            previous_accept = -1;
            offered_since_accept = 1'b0;
            return;
        end

        if (group_valid !== 1'b0 && group_valid !== 1'b1) begin
            report_error("group_valid unknown");
            return;
        end
        if (trigger_ready !== 1'b0 && trigger_ready !== 1'b1)
            report_error("trigger_ready unknown");
        // ready may stay high while idle, but not within one window interval of an accept
        if (trigger_ready === 1'b1 && previous_accept >= 0 && cycle + 1 - previous_accept < WINDOW_INTERVAL)
            report_error($sformatf("trigger_ready high %0d cycles after an accept", cycle - previous_accept));

        if (group_valid) begin
            if (queue_fill == 0) begin
                report_error($sformatf("word %08h without an accepted window", group_data));
                return;
            end
            expected_word = queue_words[queue_head][word_position];
            expected_last = (word_position == queue_length[queue_head] - 1);
            words_checked++;
            if (word_position == 0)
                for (int w = 0; w < BLOCK_STRIDE; w++)
                    block_seen[w] = '0;
            if (word_position < BLOCK_STRIDE)
                block_seen[word_position] = group_data;
            if (group_data !== expected_word)
                report_error($sformatf("window at crossing %0d (row %0d, config %0d) word %0d: expected %08h, seen %08h",
                                       queue_crossing[queue_head], queue_crossing[queue_head] % 256,
                                       queue_config[queue_head], word_position, expected_word, group_data));
            if (group_last !== expected_last)
                report_error($sformatf("window at crossing %0d word %0d: group_last %b, expected %b",
                                       queue_crossing[queue_head], word_position, group_last, expected_last));
            if (expected_last || group_last === 1'b1) begin
                if (cycle - queue_cycle[queue_head] > worst_latency)
                    worst_latency = cycle - queue_cycle[queue_head];
                if (cycle - queue_cycle[queue_head] < best_latency)
                    best_latency = cycle - queue_cycle[queue_head];
                if (cycle - queue_cycle[queue_head] > LATENCY_LIMIT)
                    report_error($sformatf("dispatch to group_last took %0d cycles", cycle - queue_cycle[queue_head]));
                data_words_seen[queue_length[queue_head] - 1]++;
                windows_checked++;
                if (queue_directed[queue_head])
                    check_directed_fields();
                queue_head = (queue_head + 1) % QUEUE_DEPTH;
                queue_fill--;
                word_position = 0;
            end else begin
                word_position++;
            end
        end else if (group_last !== 1'b0) begin
            report_error("group_last high without group_valid");
        end

        if (queue_fill != 0 && cycle - queue_cycle[queue_head] > BLOCK_TIMEOUT)
            finish_fail($sformatf("window at crossing %0d accepted at cycle %0d never completed",
                                  queue_crossing[queue_head], queue_cycle[queue_head]));
    endtask

    // TRIGGER DRIVER
    task automatic drive_trigger();
        int config_id;
        int age;
        int index;
        bit offer;
        bit targeted;
        bit directed;
        logic [31:0] header;
        int base;

        config_id = config_every_cycle ? int'(next_random() % config_count) : 0;
        case (next_random() % 4)
            0: age = MIN_AGE;
            1: age = MIN_AGE + AGE_SPAN - 1;
            default: age = MIN_AGE + int'(next_random() % AGE_SPAN);
        endcase
        index = crossing - age;
        targeted = 1'b0;
        directed = 1'b0;
        if (target_head != target_tail && targets[target_head % TARGET_DEPTH] <= crossing - MIN_AGE) begin
            if (target_config[target_head % TARGET_DEPTH] >= 0) begin
                config_id = target_config[target_head % TARGET_DEPTH];
                directed = 1'b1;
            end
            if (window_known(config_id, targets[target_head % TARGET_DEPTH])) begin
                index = targets[target_head % TARGET_DEPTH];
                targeted = 1'b1;
            end else if (targets[target_head % TARGET_DEPTH] < crossing - 150) begin
                $display("target window at crossing %0d has no known content, skipped", targets[target_head % TARGET_DEPTH]);
                target_head++;
            end
        end
        if (operating && schedule_head < schedule_count) begin
            config_id = 0;
            index = int'(schedule[1 + schedule_head][15:0]);
        end
        if (!window_known(config_id, index))
            index = crossing - MIN_AGE;

        if (stimulus_done || !window_known(config_id, index))
            offer = 1'b0;
        else if (operating)
            offer = schedule_head < schedule_count && cycle + 1 >= int'(schedule[1 + schedule_head][63:40]);
        else if (targets_only)
            offer = targeted;
        else if (always_offer)
            offer = 1'b1;
        else
            offer = (trigger_ready === 1'b1) && (next_random() % 4 != 0);

        if (offer) begin
            trigger_valid = 1'b1;
            trigger_row = index[7:0];
            config_straw_mask = expected[3 + config_id][11:0];
            config_format = expected[3 + config_id][13:12];
        end else begin
            trigger_valid = 1'b0;
            if (!operating)
                trigger_row = next_random() & 8'hFF;
            if (config_every_cycle) begin
                config_straw_mask = next_random() & 12'hFFF;
                config_format = next_random() & 2'h3;
            end
        end
        if (!offer)
            offered_since_accept = 1'b0;

        if (!(offer && trigger_ready === 1'b1 && core_reset_n === 1'b1))
            return;

        // accepted at the next rising edge
        windows_accepted++;
        if (operating) begin
            if (cycle + 1 != int'(schedule[1 + schedule_head][39:16]))
                report_error($sformatf("window at crossing %0d accepted at cycle %0d, the top's at cycle %0d", index,
                                       cycle + 1, int'(schedule[1 + schedule_head][39:16])));
            schedule_head++;
        end
        if (targeted) begin
            targets_hit++;
            target_head++;
        end
        if (index % 256 >= 254)
            wrap_windows++;
        if (release_cycle >= 0) begin
            if (cycle + 1 - release_cycle > worst_release_delay)
                worst_release_delay = cycle + 1 - release_cycle;
            first_accepts_after_release++;
            release_cycle = -1;
        end
        if (previous_accept >= 0) begin
            if (cycle + 1 - previous_accept < shortest_interval)
                shortest_interval = cycle + 1 - previous_accept;
            if (offered_since_accept && cycle + 1 - previous_accept > worst_interval)
                worst_interval = cycle + 1 - previous_accept;
            if (cycle + 1 - previous_accept < WINDOW_INTERVAL)
                report_error($sformatf("windows accepted %0d cycles apart", cycle + 1 - previous_accept));
            if (always_offer && offered_since_accept && cycle + 1 - previous_accept > WINDOW_INTERVAL)
                report_error($sformatf("trigger always offered, yet windows accepted %0d cycles apart",
                                       cycle + 1 - previous_accept));
        end
        previous_accept = cycle + 1;
        offered_since_accept = 1'b1;

        if (queue_fill == QUEUE_DEPTH)
            finish_fail("bench queue overflow");
        base = table_index(config_id, index);
        header = expected[base];
        queue_length[queue_tail] = int'(header[31:29]) + 1;
        for (int w = 0; w < BLOCK_STRIDE; w++)
            queue_words[queue_tail][w] = expected[base + w];
        queue_cycle[queue_tail] = cycle + 1;
        queue_crossing[queue_tail] = index;
        queue_config[queue_tail] = config_id;
        queue_directed[queue_tail] = targeted && directed;
        queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
        queue_fill++;
    endtask

    // MAIN LOOP
    initial begin
        wait (crossing_count > 0);
        forever begin
            @(posedge clk_core);
            cycle++;
            @(negedge clk_core);
            check_outputs();
            drive_trigger();
            if (stimulus_done)
                break;
        end

        trigger_valid = 1'b0;
        repeat (DRAIN_CYCLES) begin
            @(posedge clk_core);
            cycle++;
            @(negedge clk_core);
            check_outputs();
        end

        $display("test %s: %0d windows accepted, %0d checked, %0d words, latency %0d to %0d cycles, interval %0d to %0d cycles",
                 test_name, windows_accepted, windows_checked, words_checked, best_latency, worst_latency,
                 shortest_interval, worst_interval);
        $display("data words per window 0..5: %0d %0d %0d %0d %0d %0d; windows across row 255: %0d; targeted windows %0d of %0d",
                 data_words_seen[0], data_words_seen[1], data_words_seen[2], data_words_seen[3],
                 data_words_seen[4], data_words_seen[5], wrap_windows, targets_hit, target_tail);
        if (core_resets_done > 1)
            $display("core resets %0d, first windows after release %0d, worst %0d cycles from release to accept",
                     core_resets_done, first_accepts_after_release, worst_release_delay);
        if (directed_count > 0)
            $display("directed windows checked %0d of %0d (%0d dense, %0d sparse), %0d unhit records, %0d field errors",
                     directed_checked, directed_count, directed_dense, directed_sparse, directed_unhit_records,
                     directed_field_errors);

        if (queue_fill != 0)
            report_error($sformatf("%0d accepted windows never came out", queue_fill));
        if (!targets_only && !operating && windows_checked < 200)
            report_error($sformatf("only %0d windows checked", windows_checked));
        if (operating && windows_checked != schedule_count)
            report_error($sformatf("%0d of %0d scheduled windows checked", windows_checked, schedule_count));
        if (targets_only && directed_checked == 0)
            report_error("no directed window checked");
        if (directed_checked != directed_count)
            report_error($sformatf("only %0d of %0d directed windows checked", directed_checked, directed_count));
        if (wrap_windows == 0)
            report_error("no window across rows 255 and 0");
        if (targets_hit != target_tail)
            report_error($sformatf("only %0d of %0d targeted windows accepted", targets_hit, target_tail));
        if (always_offer && core_resets_done > 1 && first_accepts_after_release != core_resets_done - 1)
            report_error("a core reset release was not followed by an accepted window");
        // offered from the first edge after release, so one window interval later at most
        if (always_offer && worst_release_delay > WINDOW_INTERVAL + 1)
            report_error($sformatf("first window after core reset accepted %0d cycles after release",
                                   worst_release_delay));
        for (int w = 0; w < 6; w++)
            if (test_name == "formats" && data_words_seen[w] == 0)
                report_error($sformatf("no window with %0d data words", w));

        if (test_name == "workload") begin
            $display("FIGURE dispatch_latency_cycles %0d", worst_latency);
            $display("FIGURE window_interval_cycles %0d", worst_interval);
        end
        if (operating) begin
            $display("FIGURE operating_start_ns %0.1f", window_start_ns);
            $display("FIGURE operating_end_ns %0.1f", window_end_ns);
        end
        if (errors != 0)
            $display("BENCH FAIL %0d errors", errors);
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
