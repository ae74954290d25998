// Fiber partition testbench

`timescale 1ns / 1ps

module fbg_fiber_tb;

    localparam int STEPS = 64;
    localparam int GRATINGS = 256;
    localparam int TEMPLATE_ENTRIES = 96;
    localparam int CFG_ENTRIES = 128;
    localparam int RESET_CYCLES = 16;
    localparam int BEAT_SPACING = 64;
    localparam int MARKER_TO_START = 16;
    localparam int START_TO_BEAT = 2;
    localparam int START_SETTLE = 16;
    localparam int CFG_SPACING = 4;
    localparam int CFG_LATENCY = 2;
    localparam int BIST_LATENCY = 3;
    localparam int BUSY_FALL = 8;
    localparam int READY_RISE = 16;
    localparam int CLEAR_CYCLES = 2049;
    localparam int SRAMS = 4;
    localparam int SRAM_WORDS = 2048;
    localparam int MAX_SWEEPS = 16;
    localparam int MAX_BEATS = 1 << 18;
    localparam int MAX_RESULTS = 1024;
    localparam int MAX_TEMPLATES = 8;
    localparam int MAX_ISSUED = 64;
    localparam int MAX_ERRORS = 20;

    // Clock, reset and pins
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    logic        feed_valid = 1'b0;
    logic        feed_swap = 1'b0;
    logic [12:0] feed_sum = '0;
    logic [7:0]  feed_grating = '0;
    logic [5:0]  feed_step = '0;
    logic        feed_first = 1'b0;
    logic        feed_sat = 1'b0;
    logic        feed_invalid = 1'b0;
    logic        ctl_start = 1'b0;
    logic [7:0]  ctl_count = '0;
    logic        ctl_busy;
    logic        ctl_ready;
    logic        cfg_req = 1'b0;
    logic        cfg_we = 1'b0;
    logic [6:0]  cfg_addr = '0;
    logic [15:0] cfg_wdata = '0;
    logic [15:0] cfg_rdata;
    logic        res_req;
    logic        res_ack = 1'b0;
    logic [63:0] res_data;
    logic        res_last;
    logic [10:0] mbist_addr = '0;
    logic [63:0] mbist_din = '0;
    logic [63:0] mbist_bm = '0;
    logic        mbist_men = 1'b0;
    logic        mbist_wen = 1'b0;
    logic        mbist_ren = 1'b0;
    logic [3:0]  mbist_en = '0;
    logic [1:0]  mbist_sel = '0;
    logic [63:0] mbist_dout;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [3:0]  scan_in = '0;
    logic [3:0]  scan_out;

    fbg_fiber dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .feed_valid  (feed_valid),
        .feed_swap   (feed_swap),
        .feed_sum    (feed_sum),
        .feed_grating(feed_grating),
        .feed_step   (feed_step),
        .feed_first  (feed_first),
        .feed_sat    (feed_sat),
        .feed_invalid(feed_invalid),
        .ctl_start   (ctl_start),
        .ctl_count   (ctl_count),
        .ctl_busy    (ctl_busy),
        .ctl_ready   (ctl_ready),
        .cfg_req     (cfg_req),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .res_req     (res_req),
        .res_ack     (res_ack),
        .res_data    (res_data),
        .res_last    (res_last),
        .mbist_addr  (mbist_addr),
        .mbist_din   (mbist_din),
        .mbist_bm    (mbist_bm),
        .mbist_men   (mbist_men),
        .mbist_wen   (mbist_wen),
        .mbist_ren   (mbist_ren),
        .mbist_en    (mbist_en),
        .mbist_sel   (mbist_sel),
        .mbist_dout  (mbist_dout),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Case data from the generator
    logic [31:0] sweep_mem [MAX_SWEEPS];
    logic [15:0] beat_mem [MAX_BEATS];
    logic [15:0] template_mem [MAX_TEMPLATES * TEMPLATE_ENTRIES];
    logic [63:0] result_mem [MAX_RESULTS];
    int sweep_total = 0;
    int beat_base [MAX_SWEEPS];
    int result_base [MAX_SWEEPS];

    function automatic int sweep_count(int k);
        return int'(sweep_mem[k][7:0]) + 1;
    endfunction

    function automatic int sweep_pulses(int k);
        return int'(sweep_mem[k][10:8]) + 1;
    endfunction

    function automatic bit sweep_invalid(int k);
        return sweep_mem[k][11];
    endfunction

    function automatic int sweep_marker_grating(int k);
        return int'(sweep_mem[k][19:12]);
    endfunction

    function automatic int sweep_template(int k);
        return int'(sweep_mem[k][23:20]);
    endfunction

    function automatic bit sweep_gaps(int k);
        return sweep_mem[k][24];
    endfunction

    // Run state
    string test = "workload";
    string data = "fiber";
    string case_name;
    int seed = 1;
    real period_ns = 11.764;
    int cycle = 0;
    int errors = 0;
    bit in_reset = 1'b1;
    int reset_count = 0;
    int watchdog_cycles = 800000;
    int reset_release = 0;
    bit early_ready = 1'b0;

    // SRAM start: zero, or random words written through the memory-test
    // port during the power-up reset
    string sram_init = "zero";
    logic [63:0] fill_words [SRAMS][SRAM_WORDS];

    // Sweeps issued since the last reset
    int issued = 0;
    int first_live = 0;
    int result_head = 0;
    int issue_case [MAX_ISSUED];
    int issue_start [MAX_ISSUED];
    int issue_marker [MAX_ISSUED];
    int issue_presented [MAX_ISSUED];
    int issue_acked [MAX_ISSUED];
    int issue_last_ack [MAX_ISSUED];
    int present_cycle [MAX_ISSUED][GRATINGS];
    int last_marker = -1000000;
    int earliest_beat = 0;
    int last_beat [GRATINGS][STEPS];
    logic signed [15:0] bench_points [2][GRATINGS][STEPS];

    // Result handshake state
    logic prev_req = 1'b0;
    logic [63:0] held_data = '0;
    logic held_last = 1'b0;
    int ack_due = 0;
    int ack_issue = -1;
    bit hold_acks = 1'b0;
    int ack_mode = 0;
    int ack_delay = 1;

    // Template and read-back state
    int last_cfg = -1000;
    logic [15:0] shadow [CFG_ENTRIES];
    bit shadow_known [CFG_ENTRIES];
    bit read_active = 1'b0;
    int read_from = 0;
    logic [15:0] read_expect = '0;
    int loaded_template = -1;

    // Memory test state
    bit bist_active = 1'b0;
    int bist_from = 0;
    logic [63:0] bist_expect = '0;
    int buffer_of_parity0 = -1;

    // Observations for the control run
    bit seen_not_ready = 1'b0;

    // Clock
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Reporting
    function automatic string describe(logic [63:0] word);
        return $sformatf("peak %0d grat %0d lag %0d frac %0d sat %0b inval %0b pclip %0b resv %0b fiber %0d",
                         $signed(word[63:32]), word[29:22], word[21:17], $signed(word[16:5]),
                         word[4], word[3], word[2], word[1:0], word[31:30]);
    endfunction

    task automatic finish_bench();
        if (errors == 0) begin
            $display("%s: %0d cycles, %0d resets", test, cycle, reset_count);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test, errors);
        end
        $finish;
    endtask

    task automatic fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d %s: %s", cycle, test, message);
        if (errors >= MAX_ERRORS)
            finish_bench();
    endtask

    task automatic guard(string what, int since, int limit);
        if (cycle - since > limit) begin
            fail($sformatf("timeout after %0d cycles waiting for %s", limit, what));
            finish_bench();
        end
    endtask

    // Watchdog
    initial begin
        #1;
        forever begin
            @(posedge clk);
            if (cycle > watchdog_cycles) begin
                fail($sformatf("timeout: watchdog at %0d cycles", watchdog_cycles));
                finish_bench();
            end
        end
    end

    // Acknowledge delay of the top
    function automatic int pick_delay();
        int roll;
        if (ack_mode == 0)
            return ack_delay;
        roll = int'($urandom_range(99));
        if (roll < 70)
            return int'($urandom_range(3));
        if (roll < 90)
            return int'($urandom_range(40, 4));
        return int'($urandom_range(700, 200));
    endfunction

    // Result taken from the partition
    task automatic take_result();
        int k;
        int grating;
        logic [63:0] expected;
        if (result_head >= issued) begin
            fail($sformatf("result with no sweep awaiting it: %s", describe(res_data)));
            ack_issue = -1;
        end else begin
            k = issue_case[result_head];
            grating = issue_presented[result_head];
            expected = result_mem[result_base[k] + grating];
            if (issue_marker[result_head] < 0)
                fail($sformatf("result of sweep %0d before its marker", k));
            if (res_data !== expected)
                fail($sformatf("sweep %0d grating %0d: res_data %016h (%s), expected %016h (%s)",
                               k, grating, res_data, describe(res_data), expected, describe(expected)));
            if (res_last !== (grating == sweep_count(k) - 1))
                fail($sformatf("sweep %0d grating %0d: res_last %0b", k, grating, res_last));
            present_cycle[result_head][grating] = cycle;
            ack_issue = result_head;
            issue_presented[result_head]++;
            if (issue_presented[result_head] == sweep_count(k))
                result_head++;
        end
        held_data = res_data;
        held_last = res_last;
        ack_due = cycle + pick_delay();
    endtask

    // Busy and ready against the sweeps in flight
    task automatic check_control();
        bit must_busy = 1'b0;
        bit must_idle = 1'b1;
        bit acquiring = 1'b0;
        int last;
        int previous;
        for (int i = first_live; i < issued; i++) begin
            int count = sweep_count(issue_case[i]);
            if (issue_marker[i] < 0) begin
                acquiring = 1'b1;
                must_idle = 1'b0;
                continue;
            end
            if (cycle >= issue_marker[i] + MARKER_TO_START
                && (issue_acked[i] < count || issue_last_ack[i] >= cycle - 1))
                must_busy = 1'b1;
            if (issue_acked[i] < count || cycle < issue_last_ack[i] + BUSY_FALL)
                must_idle = 1'b0;
        end
        if (must_busy && !ctl_busy)
            fail("ctl_busy is 0 with a sweep awaiting correlation or a result not taken");
        if (must_idle && ctl_busy)
            fail("ctl_busy is 1 with no sweep in flight");

        // Ready stays low while the memory clear runs, one word a cycle, and
        // rises 2049 cycles after the release
        if (cycle - reset_release < CLEAR_CYCLES) begin
            if (ctl_ready && !early_ready) begin
                early_ready = 1'b1;
                fail($sformatf("ctl_ready is 1 %0d cycles after reset, before the memory clear has finished",
                               cycle - reset_release));
            end
            return;
        end

        // Ready follows the buffer that the next sweep would write, checked
        // from 16 cycles after each start and each marker
        last = issued - 1;
        previous = issued - 2;
        if (acquiring && cycle < issue_start[last] + START_SETTLE)
            return;
        if (!acquiring && cycle < last_marker + MARKER_TO_START)
            return;
        if (last < first_live || previous < first_live) begin
            if (!ctl_ready)
                fail("ctl_ready is 0 with the next buffer unused");
            return;
        end
        if (!ctl_ready)
            seen_not_ready = 1'b1;
        if (sweep_count(issue_case[previous]) - issue_presented[previous] >= 3 && ctl_ready)
            fail($sformatf("ctl_ready is 1 while sweep %0d still correlates in the next buffer",
                           issue_case[previous]));
        if (issue_acked[previous] == sweep_count(issue_case[previous])
            && cycle >= issue_last_ack[previous] + READY_RISE && !ctl_ready)
            fail($sformatf("ctl_ready is 0 %0d cycles after sweep %0d finished",
                           cycle - issue_last_ack[previous], issue_case[previous]));
    endtask

    // Output checks, once a cycle
    task automatic monitor();
        if (in_reset)
            return;

        if (res_req !== prev_req) begin
            if (prev_req !== res_ack)
                fail("res_req toggled while a result was pending");
            take_result();
        end
        if (res_req !== res_ack && (res_data !== held_data || res_last !== held_last))
            fail($sformatf("res_data or res_last changed while pending: %016h, held %016h",
                           res_data, held_data));

        check_control();

        if (read_active && cycle >= read_from && cfg_rdata !== read_expect)
            fail($sformatf("cfg_rdata %04h, expected %04h", cfg_rdata, read_expect));
        if (bist_active && cycle >= bist_from && mbist_dout !== bist_expect)
            fail($sformatf("mbist_dout %016h, expected %016h", mbist_dout, bist_expect));

        // Toggle the acknowledge once the top's delay has passed
        if (res_req !== res_ack && !hold_acks && cycle >= ack_due) begin
            res_ack = ~res_ack;
            if (ack_issue >= 0) begin
                issue_acked[ack_issue]++;
                issue_last_ack[ack_issue] = cycle;
            end
        end
        prev_req = res_req;
    endtask

    // Inputs of a cycle without a request: don't-care fields get noise
    task automatic idle_inputs();
        feed_valid = 1'b0;
        feed_swap = 1'($urandom);
        feed_sum = 13'($urandom);
        feed_grating = 8'($urandom);
        feed_step = 6'($urandom);
        feed_first = 1'($urandom);
        feed_sat = 1'($urandom);
        feed_invalid = 1'($urandom);
        ctl_start = 1'b0;
        ctl_count = 8'($urandom);
        cfg_req = 1'b0;
        cfg_we = 1'($urandom);
        cfg_addr = 7'($urandom);
        cfg_wdata = 16'($urandom);
        mbist_men = 1'b0;
        mbist_wen = 1'b0;
        mbist_ren = 1'b0;
    endtask

    // Count cycles, check outputs and drop last cycle's requests, an eighth
    // of a period after each edge; the driver follows an eighth later
    initial begin
        forever begin
            @(posedge clk);
            #(period_ns / 8.0);
            cycle++;
            monitor();
            idle_inputs();
        end
    end

    task automatic next_cycle();
        @(posedge clk);
        #(period_ns / 4.0);
    endtask

    // Random words into every word of the four SRAMs, one write a cycle
    task automatic fill_srams();
        for (int sram = 0; sram < SRAMS; sram++) begin
            mbist_en = 4'(1 << sram);
            for (int address = 0; address < SRAM_WORDS; address++) begin
                fill_words[sram][address] = {$urandom, $urandom};
                mbist_addr = 11'(address);
                mbist_din = fill_words[sram][address];
                mbist_bm = '1;
                mbist_men = 1'b1;
                mbist_wen = 1'b1;
                mbist_ren = 1'b0;
                next_cycle();
            end
        end
        mbist_en = 4'b0000;
        $display("[%0d] %s: %0d spectrum words filled at random", cycle, test, SRAMS * SRAM_WORDS);
    endtask

    // Reset of the given length; returns in the first cycle after it
    task automatic apply_reset(int length);
        rst_n = 1'b0;
        in_reset = 1'b1;
        res_ack = 1'b0;
        prev_req = 1'b0;
        first_live = issued;
        result_head = issued;
        read_active = 1'b0;
        bist_active = 1'b0;
        hold_acks = 1'b0;
        ack_issue = -1;
        reset_count++;
        early_ready = 1'b0;
        if (sram_init == "random" && reset_count == 1)
            fill_srams();
        for (int i = 0; i < length; i++) begin
            next_cycle();
            if (ctl_ready !== 1'b0 && !early_ready) begin
                early_ready = 1'b1;
                fail("ctl_ready is not 0 during reset");
            end
        end
        rst_n = 1'b1;
        in_reset = 1'b0;
        reset_release = cycle;
        early_ready = 1'b0;
        if (res_req !== 1'b0)
            fail("res_req is not 0 after reset");
        if (ctl_busy !== 1'b0)
            fail("ctl_busy is not 0 after reset");
        $display("[%0d] %s: reset of %0d cycles released", cycle, test, length);
    endtask

    // The memory clear after reset holds ctl_ready low
    task automatic wait_ready();
        int since = cycle;
        while (!ctl_ready) begin
            next_cycle();
            guard("ctl_ready after the memory clear", since, CLEAR_CYCLES + 100000);
        end
        $display("[%0d] %s: ctl_ready %0d cycles after the reset", cycle, test, cycle - reset_release);
    endtask

    // Template access, at least 4 cycles apart and only while idle
    task automatic cfg_access(bit write, int address, logic [15:0] data);
        int since = cycle;
        while (cycle < last_cfg + CFG_SPACING || ctl_busy) begin
            next_cycle();
            guard("ctl_busy to fall before a template access", since, 200000);
        end
        for (int i = first_live; i < issued; i++)
            if (issue_marker[i] < 0)
                fail("bench error: template access during acquisition");
        cfg_req = 1'b1;
        cfg_we = write;
        cfg_addr = 7'(address);
        cfg_wdata = write ? data : 16'($urandom);
        last_cfg = cycle;
        if (write) begin
            if (address < TEMPLATE_ENTRIES) begin
                shadow[address] = data;
                shadow_known[address] = 1'b1;
            end
        end else begin
            read_active = address >= TEMPLATE_ENTRIES || shadow_known[address];
            read_expect = address < TEMPLATE_ENTRIES ? shadow[address] : 16'h0;
            read_from = cycle + CFG_LATENCY;
        end
        next_cycle();
    endtask

    // Wait until every result is taken and the partition is idle
    task automatic drain();
        int since = cycle;
        while (result_head < issued || ack_pending() || ctl_busy) begin
            next_cycle();
            guard("the results of the sweeps in flight", since, 300000);
        end
    endtask

    function automatic bit ack_pending();
        for (int i = first_live; i < issued; i++)
            if (issue_acked[i] < sweep_count(issue_case[i]))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic load_template(int index);
        drain();
        for (int i = 0; i < TEMPLATE_ENTRIES; i++)
            cfg_access(1'b1, i, template_mem[index * TEMPLATE_ENTRIES + i]);
        loaded_template = index;
        $display("[%0d] %s: template %0d loaded", cycle, test, index);
    endtask

    // Sweep start, at least 16 cycles after the last marker and while ready
    task automatic start_sweep(int k);
        int since = cycle;
        while (cycle < last_marker + MARKER_TO_START || !ctl_ready) begin
            next_cycle();
            guard("ctl_ready before a sweep start", since, 300000);
        end
        if (issued >= MAX_ISSUED)
            fail("bench error: too many sweeps");
        ctl_start = 1'b1;
        ctl_count = 8'(sweep_count(k) - 1);
        issue_case[issued] = k;
        issue_start[issued] = cycle;
        issue_marker[issued] = -1;
        issue_presented[issued] = 0;
        issue_acked[issued] = 0;
        issue_last_ack[issued] = -1;
        for (int g = 0; g < GRATINGS; g++)
            for (int s = 0; s < STEPS; s++)
                bench_points[(issued - first_live) & 1][g][s] = '0;
        issued++;
        earliest_beat = cycle + START_TO_BEAT;
        $display("[%0d] %s: sweep %0d started, %0d gratings, %0d pulses",
                 cycle, test, k, sweep_count(k), sweep_pulses(k));
        next_cycle();
    endtask

    // Gated sum, at least 64 cycles after the last one of its point
    task automatic send_beat(int grating, int step, logic [12:0] value, bit first, bit sat);
        int parity = (issued - 1 - first_live) & 1;
        while (cycle < earliest_beat || cycle < last_beat[grating][step] + BEAT_SPACING)
            next_cycle();
        feed_valid = 1'b1;
        feed_swap = 1'b0;
        feed_sum = value;
        feed_grating = 8'(grating);
        feed_step = 6'(step);
        feed_first = first;
        feed_sat = sat;
        last_beat[grating][step] = cycle;
        if (first)
            bench_points[parity][grating][step] = 16'($signed(value));
        else
            bench_points[parity][grating][step] += 16'($signed(value));
        next_cycle();
    endtask

    // Feed of one sweep, in the top's order: step, pulse, grating
    task automatic feed_sweep(int k, int stop_after);
        int sent = 0;
        int pulses = sweep_pulses(k);
        int count = sweep_count(k);
        for (int step = 0; step < STEPS; step++)
            for (int pulse = 0; pulse < pulses; pulse++)
                for (int grating = 0; grating < count; grating++) begin
                    logic [15:0] entry = beat_mem[beat_base[k] + (step * pulses + pulse) * count + grating];
                    if (stop_after >= 0 && sent >= stop_after)
                        return;
                    if (sweep_gaps(k) && sent > 0 && $urandom_range(7) == 0)
                        repeat ($urandom_range(6, 1)) next_cycle();
                    if (entry[14])
                        continue;
                    send_beat(grating, step, entry[12:0], pulse == 0, entry[13]);
                    if (sent == 0)
                        $display("[%0d] %s: first beat of sweep %0d, %0d cycles after its start",
                                 last_beat[grating][step], test, k,
                                 last_beat[grating][step] - issue_start[issued - 1]);
                    sent++;
                end
    endtask

    // End-of-sweep marker
    task automatic send_marker(int k, int gap);
        repeat (gap) next_cycle();
        feed_valid = 1'b1;
        feed_swap = 1'b1;
        feed_sat = 1'b0;
        feed_invalid = sweep_invalid(k);
        feed_grating = 8'(sweep_marker_grating(k));
        issue_marker[issued - 1] = cycle;
        last_marker = cycle;
        next_cycle();
    endtask

    task automatic run_sweep(int k);
        start_sweep(k);
        feed_sweep(k, -1);
        send_marker(k, sweep_gaps(k) ? int'($urandom_range(3)) : 0);
    endtask

    // Sweeps of the case in order, reloading the template where it changes
    task automatic run_case(int first, int last);
        for (int k = first; k <= last; k++) begin
            if (sweep_template(k) != loaded_template)
                load_template(sweep_template(k));
            run_sweep(k);
        end
        drain();
    endtask

    // No further result may come
    task automatic quiet(int cycles);
        repeat (cycles) next_cycle();
        if (result_head != issued)
            fail("sweeps left with results missing");
    endtask

    task automatic check_all_taken();
        for (int i = first_live; i < issued; i++)
            if (issue_presented[i] != sweep_count(issue_case[i]))
                fail($sformatf("sweep %0d gave %0d results of %0d", issue_case[i],
                               issue_presented[i], sweep_count(issue_case[i])));
    endtask

    // Runs

    task automatic run_workload();
        int low = 1 << 30;
        int high = 0;
        int issue;
        int count;
        int span;
        bit regular = 1'b0;
        ack_mode = 0;
        ack_delay = 1;
        apply_reset(RESET_CYCLES);
        load_template(sweep_template(0));
        run_sweep(0);
        run_sweep(1);
        drain();
        check_all_taken();

        // Measure the spacing of the second sweep's results
        issue = first_live + 1;
        count = sweep_count(issue_case[issue]);
        for (int g = 1; g < count; g++) begin
            int gap = present_cycle[issue][g] - present_cycle[issue][g - 1];
            low = gap < low ? gap : low;
            high = gap > high ? gap : high;
        end
        span = present_cycle[issue][count - 1] - present_cycle[issue][0];
        for (int passes = 3; passes <= 8; passes++)
            if (span >= (count - 1) * 64 * passes - 64 && span <= (count - 1) * 64 * passes + 64)
                regular = 1'b1;
        $display("[%0d] workload: second sweep results every %0d to %0d cycles, %0d in all",
                 cycle, low, high, span);
        if (!regular)
            fail($sformatf("results are not 64 x ceil(32 / LANES) cycles apart: %0d cycles for %0d gratings",
                           span, count - 1));
        $display("FIGURE grating_cycles %0d", high);
        quiet(600);
    endtask

    task automatic run_stalls();
        ack_mode = 1;
        apply_reset(RESET_CYCLES);
        run_case(0, sweep_total - 1);
        check_all_taken();
        quiet(1000);
    endtask

    task automatic run_swap();
        ack_mode = 1;
        apply_reset(RESET_CYCLES);
        load_template(sweep_template(0));
        for (int k = 0; k < sweep_total; k++) begin
            run_sweep(k);
            $display("[%0d] swap: marker of sweep %0d, next start at %0d at the earliest",
                     cycle, k, cycle + MARKER_TO_START - 1);
        end
        drain();
        check_all_taken();
        quiet(600);
    endtask

    task automatic run_limits();
        ack_mode = 0;
        ack_delay = 2;
        apply_reset(RESET_CYCLES);
        run_case(0, sweep_total - 1);
        check_all_taken();
        quiet(600);
    endtask

    task automatic run_flags();
        ack_mode = 1;
        apply_reset(RESET_CYCLES);
        run_case(0, sweep_total - 1);
        check_all_taken();
        quiet(600);
    endtask

    // Wait until the sweep issued last has presented this many results
    task automatic wait_results(int number);
        int since = cycle;
        while (issue_presented[issued - 1] < number) begin
            next_cycle();
            guard("results before a reset", since, 100000);
        end
    endtask

    task automatic run_reset();
        int offset;
        ack_mode = 1;

        // Power-up reset, then a template write in the first cycle
        apply_reset(RESET_CYCLES);
        cfg_access(1'b1, 5, template_mem[sweep_template(0) * TEMPLATE_ENTRIES + 5]);
        load_template(sweep_template(0));

        // Reset in mid-correlation, then a sweep start once ctl_ready rises
        run_sweep(0);
        wait_results(2);
        repeat ($urandom_range(300)) next_cycle();
        $display("[%0d] reset: reset in mid-correlation", cycle);
        apply_reset(RESET_CYCLES);
        run_sweep(1);
        drain();
        check_all_taken();

        // Reset in mid-acquisition, then a template read in the first cycle
        start_sweep(2);
        feed_sweep(2, int'($urandom_range(700, 1)));
        $display("[%0d] reset: reset in mid-acquisition", cycle);
        apply_reset(RESET_CYCLES);
        cfg_access(1'b0, 5, '0);
        cfg_access(1'b0, 94, '0);
        cfg_access(1'b0, 100, '0);

        // Reset in each cycle of a result transfer
        ack_mode = 0;
        ack_delay = 1;
        for (int k = 3; k <= 6; k++) begin
            offset = k - 3;
            run_sweep(k);
            wait_results(2);
            repeat (offset) next_cycle();
            $display("[%0d] reset: reset %0d cycles into a result transfer", cycle, offset);
            apply_reset(RESET_CYCLES);
            if (offset % 2)
                cfg_access(1'b1, 7, template_mem[sweep_template(k) * TEMPLATE_ENTRIES + 7]);
        end

        // Reset during a template read, before its data is due
        drain();
        cfg_access(1'b0, 11, '0);
        $display("[%0d] reset: reset during a template read", cycle);
        apply_reset(RESET_CYCLES);
        cfg_access(1'b0, 12, '0);

        // Reset just after a marker, with the last write-backs in flight
        ack_mode = 1;
        run_sweep(7);
        repeat ($urandom_range(3)) next_cycle();
        $display("[%0d] reset: reset after a marker", cycle);
        apply_reset(RESET_CYCLES);
        run_sweep(8);
        drain();
        check_all_taken();

        // Clean sweep after all of them
        run_sweep(9);
        for (int i = 0; i < TEMPLATE_ENTRIES; i += 13)
            cfg_access(1'b0, i, '0);
        drain();
        check_all_taken();
        quiet(600);
    endtask

    // Memory test access to SRAM b
    task automatic bist_access(int sram, bit write, logic [10:0] address, logic [63:0] data,
                               logic [63:0] mask, bit check, logic [63:0] expected);
        // The held read data belongs to the selected SRAM only
        if (2'(sram) != mbist_sel)
            bist_active = 1'b0;
        mbist_en = 4'(1 << sram);
        mbist_sel = 2'(sram);
        mbist_addr = address;
        mbist_men = 1'b1;
        mbist_wen = write;
        mbist_ren = !write;
        mbist_din = data;
        mbist_bm = mask;
        if (!write) begin
            bist_active = check;
            bist_from = cycle + BIST_LATENCY;
            bist_expect = expected;
        end
        repeat (BIST_LATENCY + 2) next_cycle();
    endtask

    function automatic logic [63:0] spectrum_word(int parity, int bank, int grating, int group);
        logic [63:0] word;
        for (int field = 0; field < 4; field++) begin
            int step = group * 8 + (bank ^ (grating & 1)) * 4 + field;
            word[16 * field +: 16] = bench_points[parity][grating][step];
        end
        return word;
    endfunction

    // Spectrum words of the buffer of the given parity, or zeros once cleared
    task automatic check_buffer(int parity, int count, bit cleared);
        int buffer = parity ^ buffer_of_parity0;
        for (int bank = 0; bank < 2; bank++)
            for (int grating = 0; grating < count; grating++)
                for (int group = 0; group < 8; group++)
                    bist_access(2 * buffer + bank, 1'b0, {8'(grating), 3'(group)}, '0, '0, 1'b1,
                                cleared ? '0 : spectrum_word(parity, bank, grating, group));
    endtask

    // Spectrum of a sweep in acquisition through the memory-test port, with
    // the buffer that it went to found from its first word
    task automatic check_spectrum(int parity, int count);
        logic [63:0] word;
        int group = 0;
        while (group < 7 && spectrum_word(parity, 0, 0, group) == '0)
            group++;
        word = spectrum_word(parity, 0, 0, group);
        bist_access(0, 1'b0, 11'(group), '0, '0, 1'b0, '0);
        if (mbist_dout === word) begin
            buffer_of_parity0 = parity;
        end else begin
            bist_access(2, 1'b0, 11'(group), '0, '0, 1'b0, '0);
            if (mbist_dout === word)
                buffer_of_parity0 = !parity;
            else
                fail($sformatf("word %0d of neither buffer holds %016h", group, word));
        end
        $display("[%0d] control: first sweep after reset went to buffer %0d", cycle, buffer_of_parity0);
        check_buffer(parity, count, 1'b0);
    endtask

    // Every word of the four SRAMs reads 0, with a read in every cycle
    task automatic check_all_clear(string when);
        int wrong = 0;
        logic [10:0] address;
        bist_active = 1'b0;
        for (int sram = 0; sram < SRAMS; sram++) begin
            mbist_en = 4'(1 << sram);
            mbist_sel = 2'(sram);
            for (int i = 0; i < SRAM_WORDS + BIST_LATENCY; i++) begin
                if (i >= BIST_LATENCY && mbist_dout !== '0) begin
                    address = 11'(i - BIST_LATENCY);
                    if (wrong < 4)
                        $display("[%0d] %s: SRAM %0d word %0d is %016h %s", cycle, test, sram,
                                 address, mbist_dout, when);
                    wrong++;
                end
                if (i < SRAM_WORDS) begin
                    mbist_addr = 11'(i);
                    mbist_men = 1'b1;
                    mbist_wen = 1'b0;
                    mbist_ren = 1'b1;
                end
                next_cycle();
            end
        end
        mbist_en = 4'b0000;
        if (wrong > 0)
            fail($sformatf("%0d spectrum words are not 0 %s", wrong, when));
        else
            $display("[%0d] %s: all %0d spectrum words are 0 %s", cycle, test, SRAMS * SRAM_WORDS, when);
    endtask

    // Masked writes through the memory-test port reach only the enabled SRAM
    task automatic check_bist_writes();
        for (int sram = 0; sram < 4; sram++) begin
            int other = sram ^ 2;
            int group = int'($urandom_range(7));
            logic [10:0] address = {8'(sram), 3'(group)};
            logic [63:0] first = {$urandom, $urandom};
            logic [63:0] second = {$urandom, $urandom};
            logic [63:0] mask = {$urandom, $urandom};
            bist_access(sram, 1'b1, address, first, '1, 1'b0, '0);
            bist_access(sram, 1'b1, address, second, mask, 1'b0, '0);
            bist_access(sram, 1'b0, address, '0, '0, 1'b1, (first & ~mask) | (second & mask));
            bist_access(other, 1'b0, address, '0, '0, 1'b1, '0);
        end
    endtask

    task automatic run_control();
        int order [CFG_ENTRIES];
        int marker;
        int parity;
        int sram;
        ack_mode = 1;
        apply_reset(RESET_CYCLES);

        // Every entry written, including the missing 96 to 127
        for (int i = 0; i < CFG_ENTRIES; i++) begin
            cfg_access(1'b1, i, 16'($urandom));
            repeat ($urandom_range(2)) next_cycle();
        end

        // Read back in a shuffled order, with the data held between reads
        for (int i = 0; i < CFG_ENTRIES; i++)
            order[i] = i;
        for (int i = CFG_ENTRIES - 1; i > 0; i--) begin
            int j = int'($urandom_range(i));
            int swap = order[i];
            order[i] = order[j];
            order[j] = swap;
        end
        for (int i = 0; i < CFG_ENTRIES; i++) begin
            cfg_access(1'b0, order[i], '0);
            repeat ($urandom_range(3) == 0 ? $urandom_range(20) : 0) next_cycle();
        end

        // A write to the entry just read leaves the read data alone
        cfg_access(1'b0, 33, '0);
        cfg_access(1'b1, 33, 16'h8001);
        repeat (10) next_cycle();
        cfg_access(1'b0, 33, '0);
        cfg_access(1'b1, 100, 16'hFFFF);
        cfg_access(1'b0, 4, '0);
        $display("[%0d] control: template access checked", cycle);

        // Two sweeps with the results held, so both buffers fill
        load_template(sweep_template(0));
        hold_acks = 1'b1;
        run_sweep(0);
        run_sweep(1);
        marker = cycle;
        repeat (3000) next_cycle();
        if (!seen_not_ready)
            fail("ctl_ready never fell with both buffers full");
        if (!ctl_busy)
            fail("ctl_busy is 0 with results held");
        if (issue_presented[issued - 2] != 1)
            fail($sformatf("%0d results presented while the first was held",
                           issue_presented[issued - 2]));
        $display("[%0d] control: results held for %0d cycles, ctl_ready %0b", cycle,
                 cycle - marker, ctl_ready);
        hold_acks = 1'b0;
        drain();
        check_all_taken();

        // New template with the missing entries written too
        load_template(sweep_template(2));
        for (int i = TEMPLATE_ENTRIES; i < CFG_ENTRIES; i++)
            cfg_access(1'b1, i, 16'($urandom));
        run_sweep(2);
        drain();
        check_all_taken();

        // Spectrum through the memory-test port while the last sweep awaits
        // its marker, after its write-backs have settled
        start_sweep(3);
        feed_sweep(3, -1);
        repeat (BEAT_SPACING) next_cycle();
        parity = (issued - 1 - first_live) & 1;
        check_spectrum(parity, sweep_count(3));
        check_buffer(!parity, sweep_count(2), 1'b1);
        mbist_en = 4'b0000;
        send_marker(3, 0);
        drain();
        check_all_taken();

        // Correlation leaves both buffers clear, then masked writes
        check_buffer(parity, sweep_count(3), 1'b1);
        check_bist_writes();

        // Read a word of the buffer that the next sweep correlates, so that
        // the SRAM output moves on under the held read-back
        parity = (issued - first_live) & 1;
        sram = 2 * (parity ^ buffer_of_parity0) + 1;
        bist_access(sram, 1'b0, 11'h003, '0, '0, 1'b1, '0);
        mbist_en = 4'b0000;
        $display("[%0d] control: memory-test port checked", cycle);

        // A sweep after the memory test, with the read-back held throughout
        run_sweep(2);
        drain();
        check_all_taken();

        // A read strobe without the memory enable is no read
        mbist_en = 4'(1 << sram);
        mbist_ren = 1'b1;
        next_cycle();
        repeat (BIST_LATENCY + 2) next_cycle();
        mbist_en = 4'b0000;
        bist_active = 1'b0;
        quiet(600);
    endtask

    task automatic run_unopened();
        ack_mode = 1;
        apply_reset(RESET_CYCLES);
        wait_ready();
        check_all_clear("after power-up");

        // Memory-test writes, read back in part, and a reset that clears them
        fill_srams();
        for (int i = 0; i < 64; i++) begin
            int sram = int'($urandom_range(SRAMS - 1));
            int address = int'($urandom_range(SRAM_WORDS - 1));
            bist_access(sram, 1'b0, 11'(address), '0, '0, 1'b1, fill_words[sram][address]);
        end
        mbist_en = 4'b0000;
        bist_active = 1'b0;
        apply_reset(RESET_CYCLES);
        wait_ready();
        check_all_clear("after a reset that follows a memory test");

        // Sweeps with gates that stay closed or open late, over both buffers twice
        load_template(sweep_template(0));
        for (int k = 0; k <= 3; k++)
            run_sweep(k);
        drain();
        check_all_taken();

        // Reset in mid-acquisition of a sweep with every gate open
        start_sweep(4);
        feed_sweep(4, int'($urandom_range(2800, 1200)));
        $display("[%0d] unopened: reset in mid-acquisition", cycle);
        apply_reset(RESET_CYCLES);
        wait_ready();
        check_all_clear("after a reset in acquisition");
        run_sweep(5);
        drain();
        check_all_taken();

        // Reset in mid-correlation, then both buffers taken again
        run_sweep(6);
        wait_results(3);
        repeat ($urandom_range(400)) next_cycle();
        $display("[%0d] unopened: reset in mid-correlation", cycle);
        apply_reset(RESET_CYCLES);
        run_sweep(7);
        run_sweep(8);
        drain();
        check_all_taken();
        check_all_clear("after correlation");
        quiet(600);
    endtask

    // Case files and run selection
    initial begin
        string prefix;
        int beats;
        int results;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("data=%s", data));
        case_name = test;
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("sram_init=%s", sram_init));
        void'($urandom(seed));
        for (int i = 0; i < MAX_SWEEPS; i++)
            sweep_mem[i] = '1;
        for (int i = 0; i < CFG_ENTRIES; i++) begin
            shadow[i] = '0;
            shadow_known[i] = 1'b0;
        end
        for (int g = 0; g < GRATINGS; g++)
            for (int s = 0; s < STEPS; s++)
                last_beat[g][s] = -1000;

        prefix = {"tests/cases/", data, "/", case_name};
        $readmemh({prefix, "_sweeps.hex"}, sweep_mem);
        $readmemh({prefix, "_beats.hex"}, beat_mem);
        $readmemh({prefix, "_templates.hex"}, template_mem);
        $readmemh({prefix, "_results.hex"}, result_mem);
        beats = 0;
        results = 0;
        while (sweep_total < MAX_SWEEPS && sweep_mem[sweep_total] != '1) begin
            beat_base[sweep_total] = beats;
            result_base[sweep_total] = results;
            beats += STEPS * sweep_pulses(sweep_total) * sweep_count(sweep_total);
            results += sweep_count(sweep_total);
            sweep_total++;
        end
        if (sweep_total == 0) begin
            fail($sformatf("no sweeps in %s_sweeps.hex", prefix));
            finish_bench();
        end
        $display("%s: %0d sweeps, %0d beat slots, %0d results, seed %0d, SRAM start %s",
                 test, sweep_total, beats, results, seed, sram_init);
        if (sram_init != "zero" && sram_init != "random")
            fail($sformatf("unknown SRAM start %s", sram_init));

        case (test)
            "workload": begin watchdog_cycles = 800000; run_workload(); end
            "stalls":   begin watchdog_cycles = 400000; run_stalls(); end
            "swap":     begin watchdog_cycles = 400000; run_swap(); end
            "limits":   begin watchdog_cycles = 400000; run_limits(); end
            "flags":    begin watchdog_cycles = 400000; run_flags(); end
            "reset":    begin watchdog_cycles = 400000; run_reset(); end
            "control":  begin watchdog_cycles = 400000; run_control(); end
            "unopened": begin watchdog_cycles = 400000; run_unopened(); end
            default:    fail($sformatf("unknown test %s", test));
        endcase
        finish_bench();
    end

endmodule
