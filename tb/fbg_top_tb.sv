// Subsystem top testbench

`timescale 1ns/1ps

module fbg_top_tb;

    // Case file map, as tests/gen_top_cases.py writes it
    localparam int CASE_WORDS = 'h2000;
    localparam int SLOTS = 8;
    localparam logic [31:0] CASE_TAG = 32'hFB60_0001;
    localparam int HDR_PULSES = 1;
    localparam int HDR_PERIOD = 2;
    localparam int HDR_STICKY = 3;
    localparam int HDR_CHAN = 4;
    localparam int HDR_COUNT = 8;
    localparam int HDR_BACKGROUND = 12;
    localparam int SEC_GATE = 'h0100;
    localparam int SEC_TEMPLATE = 'h0500;
    localparam int SEC_PROFILE = 'h0700;
    localparam int SEC_AMP = 'h0800;
    localparam int SEC_SHIFT = 'h0C00;
    localparam int SEC_EXPECTED = 'h1000;
    localparam int SEC_IGNORE = 'h1800;
    localparam int LEVEL_SPAN = 4224;

    // Register map
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CTRL = 16'h0004;
    localparam logic [15:0] REG_STATUS = 16'h0008;
    localparam logic [15:0] REG_STICKY = 16'h000C;
    localparam logic [15:0] REG_IRQ_EN = 16'h0010;
    localparam logic [15:0] REG_PULSES = 16'h0020;
    localparam logic [15:0] REG_PERIOD = 16'h0024;
    localparam logic [15:0] REG_CHAN = 16'h0040;
    localparam logic [15:0] REG_COUNT = 16'h0050;
    localparam logic [15:0] REG_GATE = 16'h1000;
    localparam logic [15:0] REG_TEMPLATE = 16'h2000;
    localparam logic [31:0] ID_VALUE = 32'h4642_4701;

    localparam int STICKY_HELD = 8;
    localparam int STICKY_DECODE = 9;
    localparam int STICKY_REFUSED = 10;
    localparam int STICKY_DONE = 11;

    localparam int RST_CLK_CYCLES = 16;
    localparam int AXI_RST_CLK_CYCLES = 16;
    localparam int AXI_GUARD = 3000;

    // Clocks, resets and ports
    real period_ns = 11.764;
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;
    longint cycle = 0;

    logic [95:0] adc_data = '0;
    logic        laser_trig;
    logic        laser_step;
    logic        laser_sweep;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tlast;
    logic [15:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = 4'hF;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic [15:0] s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b0;
    logic        irq;
    logic [10:0] mbist_addr = '0;
    logic [63:0] mbist_din = '0;
    logic [63:0] mbist_bm = '0;
    logic        mbist_men = 1'b0;
    logic        mbist_wen = 1'b0;
    logic        mbist_ren = 1'b0;
    logic [17:0] mbist_en = '0;
    logic [4:0]  mbist_sel = '0;
    logic [63:0] mbist_dout;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [19:0] scan_in = '0;
    logic [19:0] scan_out;

    fbg_top dut (.*);

    localparam int SRAMS = 18;

    // Clock generation, axi_clk rising on every second clk rising edge
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
            if (clk)
                axi_clk = ~axi_clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Error reporting
    int errors = 0;
    string test_name = "workload";

    function automatic void fail(string message);
        $display("BENCH FAIL [%0d] %s: %s", cycle, test_name, message);
        errors++;
        if (errors >= 40) begin
            $display("BENCH FAIL [%0d] %s: stopping after %0d errors", cycle, test_name, errors);
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s: %s", cycle, test_name, message);
    endfunction

    // Watchdog
    longint watchdog_limit = 4_000_000;

    always @(posedge clk)
        if (cycle > watchdog_limit) begin
            $display("BENCH FAIL [%0d] %s: watchdog expired", cycle, test_name);
            $finish;
        end

    // Deterministic random numbers
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // Case storage
    logic [31:0] case_mem [SLOTS][CASE_WORDS];
    logic [31:0] load_buffer [CASE_WORDS];

    task automatic load_case(int slot, string name);
        string data = "top";
        void'($value$plusargs("data=%s", data));
        for (int i = 0; i < CASE_WORDS; i++)
            load_buffer[i] = '0;
        $readmemh({"tests/cases/", data, "/", name, ".hex"}, load_buffer);
        if (load_buffer[0] != CASE_TAG)
            fail($sformatf("case %s did not load", name));
        for (int i = 0; i < CASE_WORDS; i++)
            case_mem[slot][i] = load_buffer[i];
        note($sformatf("loaded case %s into slot %0d", name, slot));
    endtask

    function automatic int case_pulses(int slot);
        return int'(case_mem[slot][HDR_PULSES][2:0]) + 1;
    endfunction

    function automatic int case_period(int slot);
        int raw = int'(case_mem[slot][HDR_PERIOD][15:0]);
        return raw < 64 ? 64 : raw;
    endfunction

    function automatic int case_count(int slot, int c);
        return int'(case_mem[slot][HDR_COUNT + c][7:0]) + 1;
    endfunction

    function automatic int case_width(int slot, int c);
        int raw = int'(case_mem[slot][HDR_CHAN + c][22:16]);
        return raw < 2 ? 2 : (raw > 64 ? 64 : raw);
    endfunction

    function automatic int case_start(int slot, int c, int g);
        return int'(case_mem[slot][SEC_GATE + 256 * c + g][11:0]);
    endfunction

    function automatic logic [15:0] case_template(int slot, int c, int i);
        return case_mem[slot][SEC_TEMPLATE + 128 * c + i][15:0];
    endfunction

    function automatic logic [63:0] case_word(int slot, int c, int g);
        int address = SEC_EXPECTED + 2 * (256 * c + g);
        return {case_mem[slot][address + 1], case_mem[slot][address]};
    endfunction

    function automatic logic [63:0] case_ignore(int slot, int c, int g);
        int address = SEC_IGNORE + 2 * (256 * c + g);
        return {case_mem[slot][address + 1], case_mem[slot][address]};
    endfunction

    function automatic int case_total(int slot);
        int total = 0;
        for (int c = 0; c < 4; c++)
            total += case_count(slot, c);
        return total;
    endfunction

    function automatic string word_fields(logic [63:0] w);
        return $sformatf("peak %0d fiber %0d grat %0d lag %0d frac %0d sat %0d inval %0d pclip %0d resv %0d",
                         $signed(w[63:32]), w[31:30], w[29:22], w[21:17], $signed(w[16:5]),
                         w[4], w[3], w[2], w[1:0]);
    endfunction

    // Trigger monitor and ADC stimulus
    int cur_slot = -1;
    bit monitor_hold = 1'b1;
    bit in_sweep = 1'b0;
    int sweep_slot = -1;
    int sweep_pulses = 1;
    int sweep_period = 64;
    int sweep_total = 64;
    int pulse_index = 0;
    int step = 0;
    int pulse = 0;
    int since_trigger = 0;
    int sample_cycle = 0;
    int sweeps_started = 0;
    int sweeps_ended = 0;
    longint sweep_start_cycles [$];
    int levels [4][LEVEL_SPAN];
    int background [4] = '{0, 0, 0, 0};

    task automatic build_levels();
        for (int c = 0; c < 4; c++) begin
            int width = case_width(sweep_slot, c);
            for (int g = 0; g < case_count(sweep_slot, c); g++) begin
                int amp = int'(case_mem[sweep_slot][SEC_AMP + 256 * c + g]);
                int shift = int'(case_mem[sweep_slot][SEC_SHIFT + 256 * c + g]);
                int prof = int'(case_mem[sweep_slot][SEC_PROFILE + 64 * c + ((step + shift) & 63)]);
                int level = (amp * prof) >>> 8;
                int start = case_start(sweep_slot, c, g);
                for (int k = start; k < start + width && k < LEVEL_SPAN; k++)
                    levels[c][k] = level;
            end
        end
    endtask

    task automatic start_sweep();
        sweep_slot = cur_slot;
        sweep_pulses = case_pulses(sweep_slot);
        sweep_period = case_period(sweep_slot);
        sweep_total = 64 * sweep_pulses;
        in_sweep = 1'b1;
        pulse_index = 0;
        step = 0;
        pulse = 0;
        sweeps_started++;
        sweep_start_cycles.push_back(cycle);
        pkt_queue.push_back(sweep_slot);
        for (int c = 0; c < 4; c++) begin
            background[c] = int'(case_mem[sweep_slot][HDR_BACKGROUND + c]);
            for (int k = 0; k < LEVEL_SPAN; k++)
                levels[c][k] = 0;
        end
    endtask

    task automatic drive_adc();
        logic [95:0] bus;
        for (int c = 0; c < 4; c++)
            for (int j = 0; j < 2; j++) begin
                int index = 2 * sample_cycle + j;
                int x = background[c] + ((index * 7 + pulse * 13 + step * 3 + c * 5) & 15);
                if (index < LEVEL_SPAN)
                    x += levels[c][index];
                if (x > 4095)
                    x = 4095;
                bus[24 * c + 12 * j +: 12] = x[11:0];
            end
        adc_data = bus;
    endtask

    always @(negedge clk) begin
        if (!monitor_hold) begin
            since_trigger++;
            sample_cycle++;
            if ((laser_step || laser_sweep) && !laser_trig)
                fail("laser_step or laser_sweep high without laser_trig");
            if (in_sweep && pulse_index == sweep_total - 1 && since_trigger >= sweep_period) begin
                in_sweep = 1'b0;
                sweeps_ended++;
            end
            if (in_sweep && since_trigger > sweep_period)
                fail($sformatf("trigger %0d of the sweep missing after %0d cycles", pulse_index + 1, sweep_period));
            if (laser_trig) begin
                if (laser_sweep) begin
                    if (in_sweep)
                        fail($sformatf("laser_sweep at pulse %0d of %0d", pulse_index + 1, sweep_total));
                    if (!laser_step)
                        fail("laser_sweep without laser_step");
                    if (cur_slot < 0) begin
                        fail("sweep started without a configuration");
                        cur_slot = 0;
                    end
                    start_sweep();
                end else if (!in_sweep) begin
                    fail("laser_trig outside a sweep");
                end else begin
                    if (since_trigger != sweep_period)
                        fail($sformatf("trigger after %0d cycles, PERIOD %0d", since_trigger, sweep_period));
                    pulse_index++;
                    pulse++;
                    if (pulse == sweep_pulses) begin
                        pulse = 0;
                        step++;
                    end
                    if (laser_step != (pulse == 0))
                        fail($sformatf("laser_step %0d at step %0d pulse %0d", laser_step, step, pulse));
                end
                if (in_sweep && pulse == 0)
                    build_levels();
                since_trigger = 0;
                sample_cycle = 0;
            end
        end
        drive_adc();
    end

    // Stream monitor and ready driver
    int pkt_queue [$];
    bit pkt_active = 1'b0;
    int pkt_slot = 0;
    int pkt_index [4];
    int pkt_count [4];
    int pkt_total = 0;
    int pkt_expected = 0;
    int pkt_wrong = 0;
    int packets_done = 0;
    int words_seen = 0;
    longint packet_end_cycles [$];
    longint last_word_cycle [4];
    longint word_gap_sum = 0;
    int word_gap_count = 0;
    int packet_first_fiber = -1;
    int packet_last_fiber = -1;
    int previous_last_fiber = -1;
    int ready_mode = 0;
    int ready_percent = 100;
    bit ready_burst = 1'b1;
    bit release_last = 1'b0;
    bit stall_pending = 1'b0;
    logic [63:0] stall_data;
    logic stall_last;

    function automatic string mask_text(logic [63:0] ignore);
        string text = "";
        if (ignore != 0)
            text = $sformatf(" under mask %h", ~ignore);
        return text;
    endfunction

    task automatic take_word();
        logic [63:0] word = m_axis_tdata;
        int f = int'(word[31:30]);
        int g;
        if (!pkt_active) begin
            if (pkt_queue.size() == 0) begin
                fail($sformatf("word outside any sweep: %h (%s)", word, word_fields(word)));
                return;
            end
            pkt_slot = pkt_queue.pop_front();
            pkt_active = 1'b1;
            previous_last_fiber = packet_last_fiber;
            packet_first_fiber = f;
            pkt_total = 0;
            pkt_wrong = 0;
            pkt_expected = case_total(pkt_slot);
            for (int c = 0; c < 4; c++) begin
                pkt_index[c] = 0;
                pkt_count[c] = case_count(pkt_slot, c);
                last_word_cycle[c] = -1;
            end
        end
        g = pkt_index[f];
        if (g >= pkt_count[f]) begin
            fail($sformatf("fiber %0d: word beyond its %0d gratings: %h (%s)", f, pkt_count[f], word, word_fields(word)));
        end else begin
            logic [63:0] expected = case_word(pkt_slot, f, g);
            logic [63:0] ignore = case_ignore(pkt_slot, f, g);
            // Report the first wrong word of a packet and count the others
            if ((word & ~ignore) !== (expected & ~ignore)) begin
                if (pkt_wrong == 0)
                    fail($sformatf("fiber %0d grating %0d: expected %h (%s)%s, got %h (%s)",
                                   f, g, expected, word_fields(expected), mask_text(ignore), word, word_fields(word)));
                pkt_wrong++;
            end
            if (last_word_cycle[f] >= 0 && ready_mode == 0) begin
                word_gap_sum += cycle - last_word_cycle[f];
                word_gap_count++;
            end
            last_word_cycle[f] = cycle;
            pkt_index[f]++;
        end
        packet_last_fiber = f;
        pkt_total++;
        words_seen++;
        if (m_axis_tlast !== (pkt_total == pkt_expected))
            fail($sformatf("tlast %0d on word %0d of %0d", m_axis_tlast, pkt_total, pkt_expected));
        if (m_axis_tlast || pkt_total == pkt_expected) begin
            for (int c = 0; c < 4; c++)
                if (pkt_index[c] != pkt_count[c])
                    fail($sformatf("packet ended with %0d of %0d words of fiber %0d", pkt_index[c], pkt_count[c], c));
            if (pkt_wrong > 1)
                note($sformatf("%0d of %0d words of the packet differ from the expected ones", pkt_wrong, pkt_total));
            pkt_active = 1'b0;
            packets_done++;
            packet_end_cycles.push_back(cycle);
        end
    endtask

    always @(negedge clk) begin
        bit next_ready;
        case (ready_mode)
            0: next_ready = 1'b1;
            1: next_ready = random_range(0, 99) < ready_percent;
            3: begin
                if (random_range(0, 999) < (ready_burst ? 10 : 25))
                    ready_burst = !ready_burst;
                next_ready = ready_burst;
            end
            4: next_ready = release_last || !(m_axis_tvalid && m_axis_tlast);
            default: next_ready = 1'b0;
        endcase
        if (!monitor_hold) begin
            if (stall_pending) begin
                if (!m_axis_tvalid)
                    fail("m_axis_tvalid fell before its transfer");
                else if (m_axis_tdata !== stall_data || m_axis_tlast !== stall_last)
                    fail("m_axis_tdata or tlast changed while tready was low");
            end
            m_axis_tready = next_ready;
            if (m_axis_tvalid && next_ready)
                take_word();
            stall_pending = m_axis_tvalid && !next_ready;
            stall_data = m_axis_tdata;
            stall_last = m_axis_tlast;
        end else begin
            m_axis_tready = next_ready;
            stall_pending = 1'b0;
        end
    end

    // AXI4-Lite protocol monitor
    int aw_count = 0;
    int w_count = 0;
    int b_count = 0;
    int ar_count = 0;
    int r_count = 0;
    bit b_stall = 1'b0;
    bit r_stall = 1'b0;
    logic [1:0] b_stall_resp;
    logic [1:0] r_stall_resp;
    logic [31:0] r_stall_data;
    longint aw_cycle = -1;
    longint w_cycle = -1;
    longint b_cycle = -1;
    longint ar_cycle = -1;
    longint r_cycle = -1;

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            aw_count = 0;
            w_count = 0;
            b_count = 0;
            ar_count = 0;
            r_count = 0;
            b_stall = 1'b0;
            r_stall = 1'b0;
        end else begin
            int writes;
            writes = aw_count < w_count ? aw_count : w_count;
            if (b_stall && (!s_axil_bvalid || s_axil_bresp !== b_stall_resp))
                fail("bvalid or bresp changed before the response was taken");
            if (r_stall && (!s_axil_rvalid || s_axil_rresp !== r_stall_resp || s_axil_rdata !== r_stall_data))
                fail("rvalid, rresp or rdata changed before the response was taken");
            if (s_axil_bvalid && (s_axil_bresp == 2'd1 || s_axil_bresp == 2'd3))
                fail($sformatf("bresp %0d", s_axil_bresp));
            if (s_axil_rvalid && (s_axil_rresp == 2'd1 || s_axil_rresp == 2'd3))
                fail($sformatf("rresp %0d", s_axil_rresp));
            if (s_axil_rvalid && s_axil_rresp == 2'd2 && s_axil_rdata != 0)
                fail($sformatf("SLVERR read with rdata %h", s_axil_rdata));
            if (s_axil_bvalid && s_axil_bready) begin
                if (b_count >= writes)
                    fail("write response without an accepted write");
                b_count++;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                if (r_count >= ar_count)
                    fail("read response without an accepted read");
                r_count++;
            end
            if (s_axil_awvalid && s_axil_awready)
                aw_count++;
            if (s_axil_wvalid && s_axil_wready)
                w_count++;
            if (s_axil_arvalid && s_axil_arready)
                ar_count++;

            // Record the handshake cycles for the latency checks
            if (s_axil_awvalid && s_axil_awready)
                aw_cycle = cycle;
            if (s_axil_wvalid && s_axil_wready)
                w_cycle = cycle;
            if (s_axil_bvalid && s_axil_bready)
                b_cycle = cycle;
            if (s_axil_arvalid && s_axil_arready)
                ar_cycle = cycle;
            if (s_axil_rvalid && s_axil_rready)
                r_cycle = cycle;
            b_stall = s_axil_bvalid && !s_axil_bready;
            b_stall_resp = s_axil_bresp;
            r_stall = s_axil_rvalid && !s_axil_rready;
            r_stall_resp = s_axil_rresp;
            r_stall_data = s_axil_rdata;
        end
    end

    // AXI4-Lite master
    task automatic axi_step();
        @(negedge clk);
        while (axi_clk)
            @(negedge clk);
    endtask

    task automatic axi_align();
        if (clk || axi_clk)
            axi_step();
    endtask

    task automatic drop_write();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
    endtask

    task automatic drop_read();
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
                              output logic [1:0] resp, output bit aborted);
        int guard = 0;
        bit aw_taken;
        bit w_taken;
        bit done = 1'b0;
        aborted = 1'b0;
        resp = 2'b11;
        axi_align();
        if (!axi_rst_n) begin
            aborted = 1'b1;
            return;
        end
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        while (s_axil_awvalid || s_axil_wvalid) begin
            aw_taken = s_axil_awvalid && s_axil_awready;
            w_taken = s_axil_wvalid && s_axil_wready;
            axi_step();
            if (aw_taken)
                s_axil_awvalid = 1'b0;
            if (w_taken)
                s_axil_wvalid = 1'b0;
            if (!axi_rst_n) begin
                drop_write();
                aborted = 1'b1;
                return;
            end
            if (++guard > AXI_GUARD) begin
                fail($sformatf("write to %h not accepted", address));
                drop_write();
                aborted = 1'b1;
                return;
            end
        end
        s_axil_bready = 1'b1;
        while (!done) begin
            done = s_axil_bvalid;
            resp = s_axil_bresp;
            axi_step();
            if (!done && !axi_rst_n) begin
                drop_write();
                aborted = 1'b1;
                return;
            end
            if (++guard > AXI_GUARD) begin
                fail($sformatf("write to %h never answered", address));
                drop_write();
                aborted = 1'b1;
                return;
            end
        end
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                             output logic [1:0] resp, output bit aborted);
        int guard = 0;
        bit ar_taken;
        bit done = 1'b0;
        aborted = 1'b0;
        resp = 2'b11;
        data = '0;
        axi_align();
        if (!axi_rst_n) begin
            aborted = 1'b1;
            return;
        end
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        while (s_axil_arvalid) begin
            ar_taken = s_axil_arready;
            axi_step();
            if (ar_taken)
                s_axil_arvalid = 1'b0;
            if (!axi_rst_n) begin
                drop_read();
                aborted = 1'b1;
                return;
            end
            if (++guard > AXI_GUARD) begin
                fail($sformatf("read of %h not accepted", address));
                drop_read();
                aborted = 1'b1;
                return;
            end
        end
        s_axil_rready = 1'b1;
        while (!done) begin
            done = s_axil_rvalid;
            resp = s_axil_rresp;
            data = s_axil_rdata;
            axi_step();
            if (!done && !axi_rst_n) begin
                drop_read();
                aborted = 1'b1;
                return;
            end
            if (++guard > AXI_GUARD) begin
                fail($sformatf("read of %h never answered", address));
                drop_read();
                aborted = 1'b1;
                return;
            end
        end
        s_axil_rready = 1'b0;
    endtask

    // Present a write and a read in the same cycle
    task automatic axil_write_read(input logic [15:0] waddr, input logic [31:0] wdata,
                                   input logic [15:0] raddr, output logic [1:0] wresp,
                                   output logic [1:0] rresp, output logic [31:0] rdata);
        int guard = 0;
        bit aw_taken;
        bit w_taken;
        bit ar_taken;
        bit b_done = 1'b0;
        bit r_done = 1'b0;
        axi_align();
        s_axil_awaddr = waddr;
        s_axil_wdata = wdata;
        s_axil_araddr = raddr;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_arvalid = 1'b1;
        while (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
            aw_taken = s_axil_awvalid && s_axil_awready;
            w_taken = s_axil_wvalid && s_axil_wready;
            ar_taken = s_axil_arvalid && s_axil_arready;
            axi_step();
            if (aw_taken)
                s_axil_awvalid = 1'b0;
            if (w_taken)
                s_axil_wvalid = 1'b0;
            if (ar_taken)
                s_axil_arvalid = 1'b0;
            if (++guard > AXI_GUARD) begin
                fail("write and read not accepted");
                drop_write();
                drop_read();
                return;
            end
        end
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        while (!b_done || !r_done) begin
            bit b_now = !b_done && s_axil_bvalid;
            bit r_now = !r_done && s_axil_rvalid;
            if (b_now)
                wresp = s_axil_bresp;
            if (r_now) begin
                rresp = s_axil_rresp;
                rdata = s_axil_rdata;
            end
            axi_step();
            if (b_now) begin
                b_done = 1'b1;
                s_axil_bready = 1'b0;
            end
            if (r_now) begin
                r_done = 1'b1;
                s_axil_rready = 1'b0;
            end
            if (++guard > AXI_GUARD) begin
                fail("write and read never answered");
                drop_write();
                drop_read();
                return;
            end
        end
    endtask

    task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected);
        logic [1:0] resp;
        bit aborted;
        axil_write(address, data, resp, aborted);
        if (aborted || resp !== expected)
            fail($sformatf("write %h to %h: response %0d, expected %0d", data, address, resp, expected));
    endtask

    task automatic write_ok(logic [15:0] address, logic [31:0] data);
        write_expect(address, data, 2'd0);
    endtask

    task automatic read_ok(logic [15:0] address, output logic [31:0] data);
        logic [1:0] resp;
        bit aborted;
        axil_read(address, data, resp, aborted);
        if (aborted || resp !== 2'd0)
            fail($sformatf("read of %h: response %0d", address, resp));
    endtask

    task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_ok(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("read of %h: %h, expected %h", address, data & mask, expected & mask));
    endtask

    task automatic read_refused(logic [15:0] address);
        logic [31:0] data;
        logic [1:0] resp;
        bit aborted;
        axil_read(address, data, resp, aborted);
        if (aborted || resp !== 2'd2 || data !== 32'd0)
            fail($sformatf("read of %h: response %0d data %h, expected SLVERR and 0", address, resp, data));
    endtask

    function automatic logic [15:0] gate_address(int c, int g);
        return REG_GATE + 16'(4 * (256 * c + g));
    endfunction

    function automatic logic [15:0] template_address(int f, int i);
        return REG_TEMPLATE + 16'(512 * f + 4 * i);
    endfunction

    // Waiting
    task automatic wait_clk(int n);
        repeat (n) @(negedge clk);
    endtask

    task automatic wait_sweeps(int target, int limit);
        longint stop = cycle + limit;
        while (sweeps_started < target) begin
            @(negedge clk);
            if (cycle > stop) begin
                fail($sformatf("sweep %0d did not start within %0d cycles", target, limit));
                return;
            end
        end
    endtask

    task automatic wait_packets(int target, int limit);
        longint stop = cycle + limit;
        while (packets_done < target) begin
            @(negedge clk);
            if (cycle > stop) begin
                fail($sformatf("packet %0d not finished within %0d cycles (%0d words of it seen)",
                               target, limit, pkt_total));
                return;
            end
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        read_ok(REG_STATUS, status);
    endtask

    task automatic wait_not_running(int limit);
        logic [31:0] status;
        longint stop = cycle + limit;
        forever begin
            read_status(status);
            if (!status[0])
                return;
            if (cycle > stop) begin
                fail("STATUS.running did not fall");
                return;
            end
            wait_clk(16);
        end
    endtask

    task automatic wait_idle(int limit);
        logic [31:0] status;
        longint stop = cycle + limit;
        forever begin
            read_status(status);
            if (status[5:0] == 0 && pkt_queue.size() == 0 && !pkt_active)
                return;
            if (cycle > stop) begin
                fail($sformatf("not idle: STATUS %h, %0d packets awaited", status, pkt_queue.size() + pkt_active));
                return;
            end
            wait_clk(32);
        end
    endtask

    // Resets
    task automatic flush_expectations();
        pkt_queue.delete();
        pkt_active = 1'b0;
        in_sweep = 1'b0;
        stall_pending = 1'b0;
        cur_slot = -1;
    endtask

    longint last_release = 0;

    // Assert the chosen resets for their minimum length and check the ports meanwhile
    task automatic reset_pulse(bit core, bit axi);
        @(negedge clk);
        if (core) begin
            monitor_hold = 1'b1;
            rst_n = 1'b0;
        end
        if (axi)
            axi_rst_n = 1'b0;
        for (int n = 1; n <= RST_CLK_CYCLES; n++) begin
            @(negedge clk);
            if (!axi_clk && n >= 8) begin
                if (s_axil_awready || s_axil_wready || s_axil_arready)
                    fail($sformatf("AXI ready high %0d cycles into a reset (core %0d, axi %0d)", n, core, axi));
                if (axi && (s_axil_bvalid || s_axil_rvalid))
                    fail($sformatf("bvalid or rvalid high %0d cycles into axi_rst_n", n));
            end
            if (core && n >= 6 && (m_axis_tvalid || laser_trig || laser_step || laser_sweep || irq || mbist_dout != 0))
                fail($sformatf("m_axis_tvalid, laser_, irq or mbist_dout not 0 %0d cycles into rst_n", n));
        end
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        if (core) begin
            last_release = cycle;
            flush_expectations();
            monitor_hold = 1'b0;
        end
    endtask

    // Random start, written into every word of every SRAM through the BIST pins while rst_n holds the
    // logic. Going through BIST keeps the bench outside the design, so it runs on netlists as well.
    bit random_start = 1'b0;
    int unsigned start_state = 32'h6A09_E667;

    function automatic int unsigned start_random32();
        start_state ^= start_state << 13;
        start_state ^= start_state >> 17;
        start_state ^= start_state << 5;
        return start_state;
    endfunction

    task automatic random_start_fill();
        for (int sram = 0; sram < SRAMS; sram++) begin
            @(negedge clk);
            mbist_en = 18'(1) << sram;
            mbist_sel = 5'(sram);
            mbist_bm = '1;
            mbist_men = 1'b1;
            mbist_wen = 1'b1;
            for (int address = 0; address < (1 << sram_address_bits(sram)); address++) begin
                mbist_addr = 11'(address);
                mbist_din = {start_random32(), start_random32()};
                @(negedge clk);
            end
            mbist_men = 1'b0;
            mbist_wen = 1'b0;
        end
        mbist_en = '0;
        mbist_sel = '0;
        mbist_addr = '0;
        mbist_din = '0;
        note($sformatf("%0d SRAMs filled with random words through the BIST pins", SRAMS));
    endtask

    task automatic power_on();
        monitor_hold = 1'b1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        wait_clk(24);
        if (random_start) begin
            random_start_fill();
            random_start = 1'b0;
            wait_clk(24);
        end
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        last_release = cycle;
        flush_expectations();
        monitor_hold = 1'b0;
        wait_clk(8);
    endtask

    task automatic check_reset_values();
        read_expect(REG_ID, ID_VALUE);
        read_expect(REG_CTRL, 0);
        read_expect(REG_STATUS, 0);
        read_expect(REG_STICKY, 0);
        read_expect(REG_IRQ_EN, 0);
        read_expect(REG_PULSES, 0);
        read_expect(REG_PERIOD, 544);
        for (int c = 0; c < 4; c++) begin
            read_expect(REG_CHAN + 16'(4 * c), 32'h0002_0000);
            read_expect(REG_COUNT + 16'(4 * c), 0);
        end
        if (irq)
            fail("irq high after reset");
    endtask

    // Programming, with shadows of the gate table and templates that no reset clears
    int gate_shadow [4][256];
    int template_shadow [4][96];

    initial begin
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < LEVEL_SPAN; k++)
                levels[c][k] = 0;
            for (int g = 0; g < 256; g++)
                gate_shadow[c][g] = -1;
            for (int i = 0; i < 96; i++)
                template_shadow[c][i] = -1;
        end
    end

    task automatic wait_fiber_idle(int f);
        logic [31:0] status;
        longint stop = cycle + 400_000;
        forever begin
            read_status(status);
            if (!status[0] && !status[1 + f])
                return;
            if (cycle > stop) begin
                fail($sformatf("fiber %0d stays busy", f));
                return;
            end
            wait_clk(64);
        end
    endtask

    task automatic program_case(int slot);
        int writes = 0;
        write_ok(REG_PULSES, case_mem[slot][HDR_PULSES]);
        write_ok(REG_PERIOD, case_mem[slot][HDR_PERIOD]);
        for (int c = 0; c < 4; c++) begin
            write_ok(REG_CHAN + 16'(4 * c), case_mem[slot][HDR_CHAN + c]);
            write_ok(REG_COUNT + 16'(4 * c), case_mem[slot][HDR_COUNT + c]);
        end
        for (int c = 0; c < 4; c++)
            for (int g = 0; g < case_count(slot, c); g++)
                if (gate_shadow[c][g] != case_start(slot, c, g)) begin
                    write_ok(gate_address(c, g), 32'(case_start(slot, c, g)));
                    gate_shadow[c][g] = case_start(slot, c, g);
                    writes++;
                end
        for (int f = 0; f < 4; f++) begin
            bit differs = 1'b0;
            for (int i = 0; i < 96; i++)
                if (template_shadow[f][i] != int'(case_template(slot, f, i)))
                    differs = 1'b1;
            if (differs) begin
                wait_fiber_idle(f);
                for (int i = 0; i < 96; i++)
                    if (template_shadow[f][i] != int'(case_template(slot, f, i))) begin
                        write_ok(template_address(f, i), 32'(case_template(slot, f, i)));
                        template_shadow[f][i] = int'(case_template(slot, f, i));
                        writes++;
                    end
            end
        end
        cur_slot = slot;
        note($sformatf("programmed slot %0d with %0d table writes", slot, writes));
    endtask

    task automatic run_sweeps(int count);
        int target = sweeps_started + count;
        write_ok(REG_CTRL, 1);
        wait_sweeps(target, 1_000_000);
        write_ok(REG_CTRL, 0);
    endtask

    task automatic check_sticky(int slot, logic [31:0] extra, logic [31:0] extra_mask);
        logic [31:0] sticky;
        logic [31:0] expected = {20'd0, 1'b1, 3'd0, case_mem[slot][HDR_STICKY][7:0]} | extra;
        logic [31:0] mask = 32'h0000_08FF | extra_mask;
        read_ok(REG_STICKY, sticky);
        if ((sticky & mask) !== (expected & mask))
            fail($sformatf("STICKY %h, expected %h under mask %h", sticky, expected, mask));
        write_ok(REG_STICKY, 32'hFFF);
    endtask

    // Workload: sustained full sweeps at the fastest pulse period
    task automatic test_workload();
        longint start;
        longint limit;
        load_case(0, "workload");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        start = cycle;
        run_sweeps(3);
        wait_packets(3, 600_000);
        limit = longint'(64 * case_pulses(0) * case_period(0));
        for (int i = 1; i < sweep_start_cycles.size(); i++) begin
            longint interval = sweep_start_cycles[i] - sweep_start_cycles[i - 1];
            note($sformatf("sweep %0d started %0d cycles after the previous one (acquisition %0d)", i + 1, interval, limit));
            if (interval >= limit + case_period(0))
                fail($sformatf("sweep interval %0d: the sweep rate fell below the fastest sweep", interval));
        end
        for (int i = 0; i < packet_end_cycles.size(); i++)
            note($sformatf("packet %0d ended %0d cycles after its sweep started", i + 1,
                           packet_end_cycles[i] - sweep_start_cycles[i]));
        if (word_gap_count > 0)
            note($sformatf("mean cycles between results of one fiber: %0d", word_gap_sum / word_gap_count));
        check_sticky(0, 0, 32'(1 << STICKY_HELD));
        $display("FIGURE cycles %0d", cycle - start);
    endtask

    // Half-scale gates with P = 8, then saturating gates
    task automatic test_r2();
        load_case(0, "r2_half");
        load_case(1, "r2_sat");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        run_sweeps(1);
        wait_packets(1, 100_000);
        check_sticky(0, 0, 0);
        program_case(1);
        run_sweeps(1);
        wait_packets(2, 100_000);
        check_sticky(1, 0, 0);
    endtask

    // 60 gratings of 6 samples at the fastest pulse period, other counts beside
    task automatic test_r3();
        load_case(0, "r3");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        run_sweeps(2);
        wait_packets(2, 200_000);
        check_sticky(0, 0, 0);
    endtask

    // Random stream stalls
    task automatic test_r5();
        load_case(0, "r5");
        load_case(1, "r5_small");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        ready_mode = 1;
        ready_percent = 30;
        run_sweeps(3);
        wait_packets(3, 300_000);
        check_sticky(0, 0, 0);
        wait_idle(100_000);
        program_case(1);
        ready_mode = 3;
        run_sweeps(2);
        wait_packets(5, 300_000);
        ready_mode = 0;
        check_sticky(1, 0, 0);
        if (words_seen != 3 * case_total(0) + 2 * case_total(1))
            fail($sformatf("%0d words, expected %0d", words_seen, 3 * case_total(0) + 2 * case_total(1)));

        note("STATUS and the round robin while the results move from the partitions to the stream");
        load_case(2, "few");
        wait_idle(100_000);
        program_case(2);
        for (int half = 0; half < 2; half++) begin
            if (half == 1) begin
                // Release rst_n an odd number of cycles after the last release, so that the
                // partitions' counters meet the sweeps, which start on axi_clk edges, on the other phase
                if ((cycle - last_release) % 2 == 1)
                    wait_clk(1);
                reset_pulse(1'b1, 1'b0);
                program_case(2);
            end
            for (int trial = 0; trial < 6; trial++)
                status_trial(2 * trial + half, trial > 0);
        end
        check_sticky(2, 0, 0);
    endtask

    // Poll STATUS with the stream held, from a few cycles after the sweep end until every
    // result has been taken. A fiber whose busy bit has fallen has handed its result on,
    // so from then on the buffer must read as not empty.
    task automatic status_trial(int offset, bit check_order);
        logic [31:0] status;
        bit seen_busy [4] = '{0, 0, 0, 0};
        bit taken [4] = '{0, 0, 0, 0};
        longint stop;
        ready_mode = 2;
        run_sweeps(1);
        while (in_sweep)
            @(negedge clk);
        wait_clk(offset);
        stop = cycle + 20_000;
        while (!(taken[0] && taken[1] && taken[2] && taken[3]) && cycle < stop) begin
            read_status(status);
            for (int f = 0; f < 4; f++) begin
                if (status[1 + f])
                    seen_busy[f] = 1'b1;
                else if (seen_busy[f])
                    taken[f] = 1'b1;
                if (taken[f] && !status[5])
                    fail($sformatf("STATUS %h: fiber %0d's result was taken but the result buffer reads empty (offset %0d)",
                                   status, f, offset));
            end
        end
        if (cycle >= stop)
            fail($sformatf("results not taken within 20,000 cycles of the sweep end (offset %0d)", offset));
        ready_mode = 0;
        wait_packets(packets_done + 1, 20_000);
        read_status(status);
        if (status[5:0] != 0)
            fail($sformatf("STATUS %h after the packet left", status));

        // All partitions finish their first grating in the same cycle, so the packet starts
        // with the fiber after the one that ended the packet before
        if (check_order && packet_first_fiber != (previous_last_fiber + 1) % 4)
            fail($sformatf("packet starts with fiber %0d after a packet that ended with fiber %0d",
                           packet_first_fiber, previous_last_fiber));
    endtask

    // Four identical dense fibers, first offset 0 to 7 samples
    task automatic test_r6();
        for (int offset = 0; offset < 8; offset++)
            load_case(offset, $sformatf("r6_%0d", offset));
        power_on();
        write_ok(REG_STICKY, 32'hFFF);
        for (int offset = 0; offset < 8; offset++) begin
            program_case(offset);
            run_sweeps(1);
            wait_not_running(100_000);
        end
        wait_packets(8, 200_000);
        check_sticky(0, 0, 0);
    endtask

    // Gates on the last sample of the last pulse, sweeps back to back
    task automatic test_r7();
        load_case(0, "r7_long");
        load_case(1, "r7_short");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        run_sweeps(2);
        wait_packets(2, 400_000);
        check_sticky(0, 0, 0);
        program_case(1);
        run_sweeps(3);
        wait_packets(5, 100_000);
        check_sticky(1, 0, 0);
        for (int i = 1; i < sweep_start_cycles.size(); i++)
            note($sformatf("sweep %0d started %0d cycles after the previous one", i + 1,
                           sweep_start_cycles[i] - sweep_start_cycles[i - 1]));
    endtask

    // Each reset alone in each cycle of a write and of a read
    task automatic test_r8();
        localparam int ENTRY = 5;
        logic [15:0] address = template_address(0, ENTRY);
        logic [31:0] data;
        logic [1:0] resp;
        bit aborted;
        longint start;
        int span [2];
        int value;
        power_on();
        if (irq || m_axis_tvalid)
            fail("irq or m_axis_tvalid high after reset");

        // Measure a plain write and read of a template entry
        value = int'(random32() & 16'hFFFF);
        axi_align();
        start = cycle;
        write_ok(address, 32'(value));
        span[0] = int'(cycle - start);
        axi_align();
        start = cycle;
        read_expect(address, {{16{value[15]}}, value[15:0]});
        span[1] = int'(cycle - start);
        note($sformatf("template write takes %0d cycles, read %0d", span[0], span[1]));

        for (int kind = 0; kind < 2; kind++)
            for (int op = 0; op < 2; op++)
                for (int offset = 0; offset <= span[op] + 2; offset++) begin
                    int old_value = value;
                    int new_value = int'(random32() & 16'hFFFF);
                    logic [1:0] op_resp;
                    logic [31:0] op_data;
                    bit op_aborted;
                    logic [1:0] after_resp;
                    logic [31:0] after_data;
                    bit after_aborted;
                    logic [31:0] irq_value = random32() & 32'hFFF;
                    axi_align();
                    fork
                        begin
                            if (op == 0)
                                axil_write(address, 32'(new_value), op_resp, op_aborted);
                            else
                                axil_read(address, op_data, op_resp, op_aborted);
                        end
                        begin
                            wait_clk(offset);
                            reset_pulse(kind == 0, kind == 1);
                            // Access in the first cycle after the reset
                            if (op == 0) begin
                                axil_read(REG_ID, after_data, after_resp, after_aborted);
                                if (after_aborted || after_resp !== 0 || after_data !== ID_VALUE)
                                    fail($sformatf("ID read right after the reset: response %0d data %h", after_resp, after_data));
                            end else begin
                                axil_write(REG_IRQ_EN, irq_value, after_resp, after_aborted);
                                if (after_aborted || after_resp !== 0)
                                    fail($sformatf("IRQ_EN write right after the reset: response %0d", after_resp));
                            end
                        end
                    join

                    // Judge the transfer that the reset met
                    if (op == 0) begin
                        read_ok(address, data);
                        if (data[15:0] != 16'(new_value) && (data[15:0] != 16'(old_value) ||
                            (!op_aborted && op_resp == 0)))
                            fail($sformatf("reset %0d at offset %0d: template %h after a write of %h over %h (response %0d, aborted %0d)",
                                           kind, offset, data[15:0], new_value[15:0], old_value[15:0], op_resp, op_aborted));
                        if (!op_aborted && op_resp != 0 && kind == 1)
                            fail($sformatf("axi_rst_n at offset %0d: write answered %0d", offset, op_resp));
                        value = int'(data[15:0]);
                    end else begin
                        if (!op_aborted && op_resp == 0 && op_data !== {{16{old_value[15]}}, old_value[15:0]})
                            fail($sformatf("reset %0d at offset %0d: template read %h, expected %h", kind, offset, op_data, old_value[15:0]));
                        if (!op_aborted && op_resp != 0 && kind == 1)
                            fail($sformatf("axi_rst_n at offset %0d: read answered %0d", offset, op_resp));
                        read_expect(REG_IRQ_EN, irq_value);
                    end
                    template_shadow[0][ENTRY] = value;
                end
        check_idle_registers();
        note("memory test");
        test_bist();

        // Leave a read of the result buffer on mbist_dout; rst_n must clear it
        mbist_sel = 5'd17;
        wait_clk(6);
        if (mbist_dout === '0)
            fail("mbist_dout is 0 after the memory test");
        reset_pulse(1'b1, 1'b0);
    endtask

    // Read every word of the 16 spectrum SRAMs back through the BIST port, one read a cycle
    task automatic check_spectrum_clear();
        int nonzero = 0;
        for (int sram = 0; sram < 16; sram++) begin
            @(negedge clk);
            mbist_en = 18'(1) << sram;
            mbist_sel = 5'(sram);
            mbist_din = '1;
            mbist_bm = '1;
            for (int address = 0; address < 2048 + 5; address++) begin
                @(negedge clk);
                if (address >= 5 && mbist_dout !== '0) begin
                    if (nonzero < 8)
                        fail($sformatf("SRAM %0d (fiber %0d buffer %0d bank %0d) word %0d is %h after the sweep",
                                       sram, sram / 4, (sram / 2) % 2, sram % 2, address - 5, mbist_dout));
                    nonzero++;
                end
                mbist_addr = 11'(address);
                mbist_men = address < 2048;
                mbist_ren = address < 2048;
            end
        end
        mbist_men = 1'b0;
        mbist_ren = 1'b0;
        mbist_en = '0;
        mbist_sel = '0;
        mbist_din = '0;
        note($sformatf("%0d nonzero words in the spectrum memories", nonzero));
        if (nonzero > 0)
            fail($sformatf("%0d spectrum words not cleared", nonzero));
        wait_clk(8);
    endtask

    function automatic int sram_address_bits(int sram);
        return sram == 16 ? 8 : (sram == 17 ? 10 : 11);
    endfunction

    function automatic logic [63:0] sram_data_mask(int sram);
        return sram == 16 ? 64'h0000_FFFF_FFFF_FFFF : '1;
    endfunction

    // Start a BIST access, with a bit mask for writes
    task automatic bist_access(int sram, bit write, logic [10:0] address, logic [63:0] data, logic [63:0] mask);
        @(negedge clk);
        mbist_en = 18'(1) << sram;
        mbist_sel = 5'(sram);
        mbist_addr = address;
        mbist_din = data;
        mbist_bm = mask;
        mbist_men = 1'b1;
        mbist_wen = write;
        mbist_ren = !write;
        @(negedge clk);
        mbist_men = 1'b0;
        mbist_wen = 1'b0;
        mbist_ren = 1'b0;
    endtask

    // Read a word and check it from T+5 to T+7, the strobes having been at the pins in cycle T. The
    // read carries the inverted word on a full mask, so that a write strobe stuck high shows.
    task automatic bist_expect(int sram, logic [10:0] address, logic [63:0] expected, string what);
        bist_access(sram, 1'b0, address, ~expected, '1);
        wait_clk(3);
        for (int t = 0; t < 3; t++) begin
            @(negedge clk);
            if (mbist_dout !== (expected & sram_data_mask(sram))) begin
                fail($sformatf("BIST %s, SRAM %0d address %0d: %h, expected %h", what, sram, address,
                               mbist_dout, expected & sram_data_mask(sram)));
                break;
            end
        end
    endtask

    // Walking address bits, data and bit-mask patterns on all 18 SRAMs
    task automatic test_bist();
        localparam int MASKED_ADDRESS = 5;
        logic [63:0] words [SRAMS][13];
        logic [63:0] masked [SRAMS];
        int errors_before = errors;

        // Let the partitions finish clearing their SRAMs after the last rst_n first
        while (cycle < last_release + 2048 + 16)
            @(negedge clk);

        // Write every SRAM before reading any, so that a write reaching the wrong SRAM shows
        note("BIST address and data patterns on 18 SRAMs");
        for (int sram = 0; sram < SRAMS; sram++) begin
            int bits = sram_address_bits(sram);
            for (int k = 0; k <= bits + 1; k++) begin
                logic [10:0] address = k == 0 ? 11'd0 : (k <= bits ? 11'(1) << (k - 1) : 11'((1 << bits) - 1));
                logic [63:0] word;
                if (k == 0)
                    word = 64'h5555_5555_5555_5555;
                else if (k == bits + 1)
                    word = 64'hAAAA_AAAA_AAAA_AAAA;
                else
                    word = {random32(), random32()};
                words[sram][k] = word;
                bist_access(sram, 1'b1, address, word, '1);
            end
        end
        for (int sram = 0; sram < SRAMS; sram++) begin
            int bits = sram_address_bits(sram);
            for (int k = 0; k <= bits + 1; k++) begin
                logic [10:0] address = k == 0 ? 11'd0 : (k <= bits ? 11'(1) << (k - 1) : 11'((1 << bits) - 1));
                bist_expect(sram, address, words[sram][k], "address pattern");
            end
        end

        // Bit masks: alternate bytes, single bits, a random mask and none
        note("BIST bit-mask patterns on 18 SRAMs");
        for (int sram = 0; sram < SRAMS; sram++) begin
            logic [63:0] background = {random32(), random32()};
            logic [63:0] first = ~background;
            logic [63:0] second = {random32(), random32()};
            logic [63:0] mask = {random32(), random32()};
            logic [63:0] expected;
            bist_access(sram, 1'b1, 11'(MASKED_ADDRESS), background, '1);
            bist_access(sram, 1'b1, 11'(MASKED_ADDRESS), first, 64'h00FF_00FF_00FF_00FF);
            expected = (background & 64'hFF00_FF00_FF00_FF00) | (first & 64'h00FF_00FF_00FF_00FF);
            bist_expect(sram, 11'(MASKED_ADDRESS), expected, "byte mask");
            bist_access(sram, 1'b1, 11'(MASKED_ADDRESS), ~expected, 64'h8040_2010_0804_0201);
            expected = (expected & ~64'h8040_2010_0804_0201) | (~expected & 64'h8040_2010_0804_0201);
            bist_access(sram, 1'b1, 11'(MASKED_ADDRESS), second, mask);
            expected = (expected & ~mask) | (second & mask);
            bist_access(sram, 1'b1, 11'(MASKED_ADDRESS), ~expected, '0);
            masked[sram] = expected;
        end
        for (int sram = 0; sram < SRAMS; sram++)
            bist_expect(sram, 11'(MASKED_ADDRESS), masked[sram], "bit mask");
        note($sformatf("BIST patterns done, %0d errors", errors - errors_before));
        mbist_en = '0;
        mbist_sel = '0;

        // The gate table now holds BIST data
        for (int c = 0; c < 4; c++)
            for (int g = 0; g < 256; g++)
                gate_shadow[c][g] = -1;
        wait_clk(8);
    endtask

    task automatic check_idle_registers();
        read_expect(REG_ID, ID_VALUE);
        read_expect(REG_STATUS, 0);
    endtask

    // The partitions clear their spectrum memory after rst_n, so no sweep may start within 2048 cycles of it
    task automatic check_clear_wait(longint released);
        longint wait_cycles = sweep_start_cycles[$] - released;
        note($sformatf("first sweep after rst_n started %0d cycles after its release", wait_cycles));
        if (wait_cycles < 2048)
            fail($sformatf("sweep started %0d cycles after rst_n, before the spectrum memory clear of 2048 cycles", wait_cycles));
    endtask

    // rst_n in mid-correlation and in mid-acquisition, then clean sweeps
    task automatic test_r9();
        int seen;
        longint released;
        load_case(0, "r9");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        ready_mode = 1;
        ready_percent = 50;
        run_sweeps(1);
        seen = words_seen;
        while (words_seen < seen + 30)
            @(negedge clk);
        note("rst_n in mid-correlation");
        reset_pulse(1'b1, 1'b0);
        released = cycle;
        wait_clk(8);
        check_reset_values();
        seen = words_seen;
        wait_clk(300);
        if (words_seen != seen || m_axis_tvalid)
            fail("stream active after rst_n");
        program_case(0);
        ready_mode = 0;
        run_sweeps(1);
        check_clear_wait(released);
        wait_packets(packets_done + 1, 100_000);
        check_sticky(0, 0, 0);

        note("rst_n in mid-acquisition");
        write_ok(REG_CTRL, 1);
        wait_sweeps(sweeps_started + 1, 50_000);
        wait_clk(1500);
        reset_pulse(1'b1, 1'b0);
        released = cycle;
        wait_clk(8);
        check_reset_values();
        program_case(0);
        run_sweeps(1);
        check_clear_wait(released);
        wait_packets(packets_done + 1, 100_000);
        check_sticky(0, 0, 0);

        note("spectrum memory read back through the BIST port");
        wait_idle(100_000);
        check_spectrum_clear();
    endtask

    // One fiber far ahead of the others, gates that never open, counts written after a stop
    task automatic test_mix();
        logic [31:0] status;
        load_case(0, "mix_a");
        load_case(1, "mix_b");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        run_sweeps(2);
        wait_not_running(100_000);
        read_status(status);
        if (status[4:1] == 0)
            fail("partitions idle before the counts are written; the case does not test the latch");
        program_case(1);
        run_sweeps(1);
        wait_packets(3, 600_000);
        check_sticky(1, 32'(1 << STICKY_HELD), 32'(1 << STICKY_HELD));
    endtask

    // Limits, refused and erroneous accesses, buffer full
    task automatic test_limits();
        logic [31:0] data;
        logic [31:0] sticky;
        logic [1:0] wresp;
        logic [1:0] rresp;
        logic [31:0] rdata;
        logic [15:0] old_template;
        int first_sweep;
        int first_packet;
        int full_sweeps;
        load_case(0, "limits_edge");
        load_case(1, "limits_full");
        load_case(2, "resets");
        power_on();

        // Unlisted bits read as 0
        note("register widths");
        write_ok(REG_IRQ_EN, 32'hFFFF_FFFF);
        read_expect(REG_IRQ_EN, 32'h0000_0FFF);
        write_ok(REG_PULSES, 32'hFFFF_FFFF);
        read_expect(REG_PULSES, 32'h0000_0007);
        write_ok(REG_PERIOD, 32'hFFFF_FFFF);
        read_expect(REG_PERIOD, 32'h0000_FFFF);
        for (int c = 0; c < 4; c++) begin
            write_ok(REG_CHAN + 16'(4 * c), 32'hFFFF_FFFF ^ 32'(1 << (3 * c)));
            read_expect(REG_CHAN + 16'(4 * c), 32'h007F_7FFF ^ 32'(1 << (3 * c)));
            write_ok(REG_COUNT + 16'(4 * c), 32'hFFFF_FF00 | 32'(c * 17));
            read_expect(REG_COUNT + 16'(4 * c), 32'(c * 17));
            write_ok(gate_address(c, 255 - c), 32'hFFFF_F000 | 32'(c * 257));
            read_expect(gate_address(c, 255 - c), 32'(c * 257));
            gate_shadow[c][255 - c] = c * 257;
            write_ok(template_address(c, 95 - c), 32'h0000_8000 | 32'(c));
            read_expect(template_address(c, 95 - c), 32'hFFFF_8000 | 32'(c));
            template_shadow[c][95 - c] = 32'h8000 | c;
        end
        write_ok(REG_IRQ_EN, 0);
        read_expect(REG_ID, ID_VALUE);
        read_expect(REG_STATUS, 0);

        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        write_ok(REG_CTRL, 1);
        wait_sweeps(1, 50_000);

        // Stop-only registers refuse while running and keep their values
        note("writes while running");
        write_expect(REG_PULSES, 32'h7, 2'd2);
        read_expect(REG_PULSES, case_mem[0][HDR_PULSES]);
        write_expect(REG_PERIOD, 32'd1000, 2'd2);
        read_expect(REG_PERIOD, case_mem[0][HDR_PERIOD]);
        write_expect(REG_CHAN, 32'h0005_3123, 2'd2);
        read_expect(REG_CHAN, case_mem[0][HDR_CHAN]);
        write_expect(REG_COUNT + 16'd4, 32'd77, 2'd2);
        read_expect(REG_COUNT + 16'd4, case_mem[0][HDR_COUNT + 1]);
        write_expect(gate_address(2, 1), 32'd999, 2'd2);
        read_expect(gate_address(2, 1), 32'(case_start(0, 2, 1)));
        old_template = case_template(0, 3, 7);
        write_expect(template_address(3, 7), 32'h1234, 2'd2);
        read_refused(template_address(3, 7));
        read_ok(REG_STICKY, sticky);
        if (!sticky[STICKY_REFUSED])
            fail("STICKY.refused not set by refused writes");
        if (sticky[STICKY_DECODE])
            fail("STICKY.decode set without a decode error");

        // Decode errors
        note("decode errors");
        read_refused(16'h0014);
        read_refused(16'h0028);
        read_refused(16'h0060);
        read_refused(template_address(1, 96));
        read_refused(16'h2800);
        read_refused(16'hFFFC);
        write_expect(16'h0030, 32'h1, 2'd2);
        write_expect(template_address(2, 127), 32'h1, 2'd2);
        read_ok(REG_STICKY, sticky);
        if (!sticky[STICKY_DECODE])
            fail("STICKY.decode not set");

        // Interrupt follows STICKY and IRQ_EN
        write_ok(REG_IRQ_EN, 32'(1 << STICKY_DECODE));
        wait_clk(8);
        if (!irq)
            fail("irq low with STICKY.decode enabled");

        // Write and read in the same cycle: the write goes first
        axil_write_read(REG_IRQ_EN, 32'h0000_0A05, REG_IRQ_EN, wresp, rresp, rdata);
        if (wresp !== 0 || rresp !== 0 || rdata !== 32'h0000_0A05)
            fail($sformatf("same-cycle write and read of IRQ_EN: responses %0d %0d, read %h", wresp, rresp, rdata));
        axil_write_read(gate_address(0, 0), 32'd5, gate_address(0, 0), wresp, rresp, rdata);
        if (wresp !== 2 || rresp !== 0 || rdata !== 32'(case_start(0, 0, 0)))
            fail($sformatf("same-cycle refused gate write and read: responses %0d %0d, read %h", wresp, rresp, rdata));

        // Clear of decode meets a new decode error in the same cycle: the bit stays set
        axil_write_read(REG_STICKY, 32'(1 << STICKY_DECODE), 16'h0014, wresp, rresp, rdata);
        if (wresp !== 0 || rresp !== 2)
            fail($sformatf("STICKY clear with a decode error: responses %0d %0d", wresp, rresp));
        read_ok(REG_STICKY, sticky);
        if (!sticky[STICKY_DECODE])
            fail("STICKY.decode lost when its clear met a new decode error");
        write_ok(REG_STICKY, 32'(1 << STICKY_DECODE) | 32'(1 << STICKY_REFUSED));
        read_ok(REG_STICKY, sticky);
        if (sticky[STICKY_DECODE] || sticky[STICKY_REFUSED])
            fail($sformatf("STICKY %h after clearing decode and refused", sticky));
        write_ok(REG_IRQ_EN, 32'(1 << STICKY_DECODE));
        wait_clk(8);
        if (irq)
            fail("irq high after STICKY.decode was cleared");
        write_ok(REG_IRQ_EN, 0);

        // CTRL takes effect while running
        write_ok(REG_CTRL, 0);
        wait_not_running(400_000);
        wait_packets(1, 200_000);
        check_sticky(0, 0, 0);
        read_expect(template_address(3, 7), {{16{old_template[15]}}, old_template});

        // Fill the result buffer with the stream held, then release it
        note("buffer full");
        program_case(1);
        write_ok(REG_STICKY, 32'hFFF);
        ready_mode = 2;
        first_sweep = sweeps_started;
        first_packet = packets_done;
        full_sweeps = 1024 / case_total(1) + 2;
        write_ok(REG_CTRL, 1);
        wait_sweeps(first_sweep + full_sweeps, 400_000);
        read_ok(REG_STICKY, sticky);
        if (sticky[STICKY_HELD])
            fail("STICKY.held set before the buffer filled");
        wait_clk(64 * case_period(1) + 4000);
        if (sweeps_started != first_sweep + full_sweeps)
            fail($sformatf("%0d sweeps started with the buffer full, expected %0d", sweeps_started - first_sweep, full_sweeps));
        read_ok(REG_STICKY, sticky);
        if (!sticky[STICKY_HELD])
            fail("STICKY.held not set while the full buffer held a sweep start");
        read_status(data);
        if (data[5:1] != 5'b11111)
            fail($sformatf("STATUS %h with the buffer full", data));
        if (!m_axis_tvalid)
            fail("m_axis_tvalid low with the buffer full");
        write_ok(REG_CTRL, 0);
        wait_not_running(100_000);

        // Template access while busy is refused
        old_template = case_template(1, 0, 3);
        write_expect(template_address(0, 3), 32'h4321, 2'd2);
        read_refused(template_address(0, 3));
        read_ok(REG_STICKY, sticky);
        if (!sticky[STICKY_REFUSED])
            fail("STICKY.refused not set by a template write while busy");

        // Gate writes are allowed once stopped, even while busy
        write_ok(gate_address(1, 200), 32'd77);
        read_expect(gate_address(1, 200), 32'd77);
        gate_shadow[1][200] = 77;

        // Let a few words out at a time, so that the partitions stall again for varied lengths
        for (int burst = 0; burst < 12; burst++) begin
            int target = words_seen + random_range(2, 5);
            wait_clk(random_range(300, 900));
            ready_mode = 0;
            while (words_seen < target)
                @(negedge clk);
            ready_mode = 2;
        end

        ready_mode = 0;
        wait_packets(first_packet + full_sweeps, 200_000);
        if (sweeps_started != first_sweep + full_sweeps)
            fail($sformatf("%0d sweeps in the buffer test, expected %0d", sweeps_started - first_sweep, full_sweeps));
        wait_idle(100_000);
        read_expect(template_address(0, 3), {{16{old_template[15]}}, old_template});

        note("STICKY set and clear in one cycle");
        test_done_same_cycle(2);
    endtask

    // Hold the last word of a sweep, then release it d cycles after a STICKY.done clear starts
    task automatic done_trial(int slot, int delay, bit clear, output bit done, output int set_cycles,
                              output int clear_cycles);
        logic [31:0] sticky;
        longint start;
        set_cycles = -1;
        clear_cycles = -1;
        write_ok(REG_STICKY, 32'hFFF);
        ready_mode = 4;
        release_last = 1'b0;
        run_sweeps(1);
        while (!(stall_pending && stall_last))
            @(negedge clk);
        read_ok(REG_STICKY, sticky);
        if (sticky[STICKY_DONE] || irq)
            fail("STICKY.done or irq set before the last word was taken");
        axi_align();
        start = cycle;
        fork
            begin
                logic [1:0] resp;
                bit aborted;
                if (clear)
                    axil_write(REG_STICKY, 32'(1 << STICKY_DONE), resp, aborted);
            end
            begin
                longint released;
                wait_clk(delay);

                // Change the release between negative edges, where the ready driver samples it
                @(posedge clk);
                release_last = 1'b1;
                @(negedge clk);
                released = cycle;
                while (!irq && cycle < released + 200)
                    @(negedge clk);
                set_cycles = int'(cycle - released);
            end
        join
        wait_packets(packets_done + (pkt_active ? 1 : 0) + pkt_queue.size(), 50_000);
        ready_mode = 0;
        release_last = 1'b0;
        read_ok(REG_STICKY, sticky);
        done = sticky[STICKY_DONE];

        // Measure the clear alone
        if (!clear && done) begin
            axi_align();
            start = cycle;
            fork
                write_ok(REG_STICKY, 32'(1 << STICKY_DONE));
                begin
                    while (irq && cycle < start + 200)
                        @(negedge clk);
                    clear_cycles = int'(cycle - start);
                end
            join
        end
        wait_idle(50_000);
    endtask

    task automatic test_done_same_cycle(int slot);
        bit done;
        int set_cycles;
        int clear_cycles;
        int unused_set;
        int unused_clear;
        int coincide;
        program_case(slot);
        write_ok(REG_IRQ_EN, 32'(1 << STICKY_DONE));

        // Measure how long a set and a clear take to reach irq
        done_trial(slot, 0, 1'b0, done, set_cycles, clear_cycles);
        if (!done || set_cycles < 0 || clear_cycles < 0 || set_cycles >= 200 || clear_cycles >= 200) begin
            fail($sformatf("STICKY.done and irq not measurable: done %0d, set %0d, clear %0d", done, set_cycles, clear_cycles));
            return;
        end
        // The release reaches tready one cycle after the delay ends
        coincide = clear_cycles - set_cycles - 1;
        note($sformatf("STICKY.done reaches irq %0d cycles after the last transfer is released, a clear %0d cycles after it starts",
                       set_cycles, clear_cycles));
        if (coincide < 1) begin
            fail("the clear lands before the last word can be released");
            return;
        end

        // The set one cycle before the clear is cleared, in the same cycle or after it stays
        for (int delta = -1; delta <= 1; delta++) begin
            done_trial(slot, coincide + delta, 1'b1, done, unused_set, unused_clear);
            if (done != (delta >= 0))
                fail($sformatf("STICKY.done %0d when its set came %0d cycles after its clear", done, delta));
        end
        write_ok(REG_IRQ_EN, 0);
    endtask

    // Resets from a random state, in each cycle of a transfer
    task automatic random_traffic(int cycles);
        longint stop = cycle + cycles;
        logic [31:0] data;
        logic [1:0] resp;
        bit aborted;
        while (cycle < stop) begin
            int choice = random_range(0, 5);
            case (choice)
                0: read_expect(REG_ID, ID_VALUE);
                1: read_ok(REG_STATUS, data);
                2: begin
                    int c = random_range(0, 3);
                    int g = random_range(0, case_count(0, c) - 1);
                    read_expect(gate_address(c, g), 32'(gate_shadow[c][g]));
                end
                3: begin
                    int f = random_range(0, 3);
                    int i = random_range(0, 95);
                    axil_read(template_address(f, i), data, resp, aborted);
                    if (!aborted && resp == 0 && data[15:0] !== 16'(template_shadow[f][i]))
                        fail($sformatf("template %0d,%0d read %h", f, i, data));
                end
                4: write_ok(REG_IRQ_EN, random32() & 32'hFFF);
                default: wait_clk(random_range(1, 40));
            endcase
        end
    endtask

    task automatic test_resets();
        localparam int OFFSETS = 24;
        logic [31:0] data;
        load_case(0, "resets");
        power_on();
        program_case(0);
        // Run axi_rst_n alone first, so that sweeps finish across those resets
        for (int iteration = 0; iteration < 3 * OFFSETS; iteration++) begin
            int kind = 2 - iteration / OFFSETS;
            int offset = iteration % OFFSETS;
            int op = iteration % 4;
            bit core = kind != 2;
            bit axi = kind != 1;
            logic [1:0] op_resp;
            logic [31:0] op_data;
            bit op_aborted;
            logic [31:0] irq_old;
            logic [31:0] irq_new = random32() & 32'hFFF;
            int c = random_range(0, 3);
            int g = random_range(0, case_count(0, c) - 1);

            if (cur_slot < 0)
                program_case(0);
            write_ok(REG_CTRL, 1);
            ready_mode = random_range(0, 1) == 0 ? 0 : 3;
            random_traffic(random_range(100, 900));
            read_ok(REG_IRQ_EN, irq_old);

            axi_align();
            fork
                begin
                    case (op)
                        0: axil_read(gate_address(c, g), op_data, op_resp, op_aborted);
                        1: axil_write(REG_IRQ_EN, irq_new, op_resp, op_aborted);
                        2: axil_read(template_address(c, g), op_data, op_resp, op_aborted);
                        default: axil_read(REG_ID, op_data, op_resp, op_aborted);
                    endcase
                end
                begin
                    logic [31:0] after_data;
                    logic [1:0] after_resp;
                    bit after_aborted;
                    wait_clk(offset);
                    reset_pulse(core, axi);
                    if (op == 1) begin
                        axil_read(REG_ID, after_data, after_resp, after_aborted);
                        if (after_aborted || after_resp !== 0 || after_data !== ID_VALUE)
                            fail($sformatf("ID read right after reset %0d: response %0d data %h", kind, after_resp, after_data));
                    end else begin
                        axil_write(REG_STICKY, 32'h0, after_resp, after_aborted);
                        if (after_aborted || after_resp !== 0)
                            fail($sformatf("STICKY write right after reset %0d: response %0d", kind, after_resp));
                    end
                end
            join

            // Judge the transfer that the reset met
            if (!op_aborted) begin
                // Template reads may be refused while running or busy
                if (op_resp != 0 && !core && op != 2)
                    fail($sformatf("reset %0d at offset %0d: op %0d answered %0d", kind, offset, op, op_resp));
                if (op_resp == 0) begin
                    if (op == 0 && op_data !== 32'(gate_shadow[c][g]))
                        fail($sformatf("gate read %h across a reset, expected %h", op_data, gate_shadow[c][g]));
                    if (op == 2 && op_data[15:0] !== 16'(template_shadow[c][g]))
                        fail($sformatf("template read %h across a reset, expected %h", op_data, template_shadow[c][g]));
                    if (op == 3 && op_data !== ID_VALUE)
                        fail($sformatf("ID read %h across a reset", op_data));
                end
            end
            if (op == 1) begin
                read_ok(REG_IRQ_EN, data);
                if (data !== irq_new && data !== (core ? 32'd0 : irq_old))
                    fail($sformatf("IRQ_EN %h after a write of %h met reset %0d", data, irq_new, kind));
                if (!op_aborted && op_resp == 0 && data !== irq_new && !core)
                    fail($sformatf("IRQ_EN %h after an answered write of %h", data, irq_new));
            end
            if (core) begin
                read_expect(REG_CTRL, 0);
                read_expect(REG_PERIOD, 544);
                read_expect(REG_COUNT, 0);
            end
        end

        // Finish with a clean sweep
        note("clean sweep after the resets");
        write_ok(REG_CTRL, 0);
        ready_mode = 0;
        wait_idle(200_000);
        if (cur_slot < 0)
            program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        run_sweeps(1);
        wait_packets(packets_done + 1, 100_000);
        check_sticky(0, 0, 0);
    endtask

    // Clear the bench's counts between the tests of one run. The trigger and stream monitors stay
    // held until the next test's power_on, so a sweep left running by the last test is not counted.
    task automatic restart_bench();
        monitor_hold = 1'b1;
        sweeps_started = 0;
        sweeps_ended = 0;
        packets_done = 0;
        words_seen = 0;
        sweep_start_cycles.delete();
        packet_end_cycles.delete();
        word_gap_sum = 0;
        word_gap_count = 0;
        packet_first_fiber = -1;
        packet_last_fiber = -1;
        previous_last_fiber = -1;
        ready_mode = 0;
        release_last = 1'b0;
        watchdog_limit = cycle + 4_000_000;
    endtask

    // Run one case's sweeps back to back and wait for their packets
    task automatic sweep_case(string name, int sweeps);
        int first_packet = packets_done;
        int target = sweeps_started + sweeps;
        wait_not_running(200_000);
        load_case(0, name);
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        write_ok(REG_CTRL, 1);
        wait_sweeps(target, 400_000);
        write_ok(REG_CTRL, 0);
        wait_packets(first_packet + sweeps, 400_000);
        check_sticky(0, 0, 0);
        note($sformatf("case %s: %0d sweeps checked, %0d errors so far", name, sweeps, errors));
    endtask

    // Legal dense gates: packed at the end of the pulse, filling the pulse, on one or all fibers
    task automatic test_dense();
        power_on();
        sweep_case("dense_tail9", 3);
        sweep_case("dense_tail13", 2);
        sweep_case("dense_tail57", 1);
        sweep_case("dense_row65", 1);
        sweep_case("dense_row129", 1);
        sweep_case("dense_all64", 1);
        sweep_case("dense_all65", 1);
        sweep_case("dense_tail544", 2);
    endtask

    // Gates that never open or stay open at the trigger must not move gate 0 of the next pulse
    task automatic test_gate_order();
        power_on();
        sweep_case("order_far", 2);
        sweep_case("order_tail", 2);
        sweep_case("order_many", 2);

        // Run legal gates behind a pulse that left gates unopened
        sweep_case("stale_all", 2);
        sweep_case("stale_w3", 1);
        sweep_case("stale_three", 1);
        sweep_case("stale_two", 1);
        sweep_case("stale_n20", 1);
        sweep_case("stale_dense", 1);
        sweep_case("stale_long", 1);
        sweep_case("stale_overlap", 1);
    endtask

    // Read a register and check its data and the cycles from the AR handshake to RVALID
    int longest_read = 0;

    task automatic timed_read(logic [15:0] address, logic [31:0] expected, int limit, string what);
        logic [31:0] data;
        logic [1:0] resp;
        bit aborted;
        int latency;
        axil_read(address, data, resp, aborted);
        latency = int'(r_cycle - ar_cycle);
        if (aborted || resp !== 2'd0) begin
            fail($sformatf("%s: read of %h aborted %0d, response %0d", what, address, aborted, resp));
            return;
        end
        if (data !== expected)
            fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
        if (latency > limit)
            fail($sformatf("%s: read of %h answered %0d cycles after its AR handshake in cycle %0d, limit %0d",
                           what, address, latency, ar_cycle, limit));
        if (latency > longest_read)
            longest_read = latency;
    endtask

    task automatic timed_write(logic [15:0] address, logic [31:0] data, int limit, string what);
        logic [1:0] resp;
        bit aborted;
        int latency;
        axil_write(address, data, resp, aborted);
        latency = int'(b_cycle - (aw_cycle > w_cycle ? aw_cycle : w_cycle));
        if (aborted || resp !== 2'd0)
            fail($sformatf("%s: write of %h to %h aborted %0d, response %0d", what, data, address, aborted, resp));
        else if (latency > limit)
            fail($sformatf("%s: write to %h answered %0d cycles after its AW and W handshakes, limit %0d",
                           what, address, latency, limit));
    endtask

    // Read random gate table entries back to back until the sweep ends
    task automatic poll_gates(int limit, output int reads);
        reads = 0;
        while (in_sweep) begin
            int c = random_range(0, 3);
            int g = random_range(0, case_count(0, c) - 1);
            timed_read(gate_address(c, g), 32'(gate_shadow[c][g]), limit, "polled gate read");
            reads++;
        end
    endtask

    // Gate table reads while every channel runs 64 back-to-back gates
    task automatic test_gate_read();
        int limit;
        int reads;
        longint first;
        load_case(0, "dense_all64");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);
        limit = case_period(0) + 13;

        // Measure a gate read while stopped
        longest_read = 0;
        timed_read(gate_address(2, 17), 32'(case_start(0, 2, 17)), 13, "gate read while stopped");
        note($sformatf("gate read while stopped: %0d cycles from AR to RVALID", longest_read));

        note("gate reads during a dense sweep");
        longest_read = 0;
        write_ok(REG_CTRL, 1);
        wait_sweeps(1, 50_000);
        write_ok(REG_CTRL, 0);
        first = sweep_start_cycles[$];
        while (cycle < first + 200)
            @(negedge clk);
        timed_read(gate_address(2, 17), 32'(case_start(0, 2, 17)), limit, "gate 2,17 read 200 cycles into the sweep");
        poll_gates(limit, reads);
        note($sformatf("%0d gate reads polled during the sweep, longest %0d cycles (limit %0d)", reads, longest_read, limit));
        wait_packets(1, 200_000);
        check_sticky(0, 0, 0);

        note("axi_rst_n during a gate read in a dense sweep");
        wait_not_running(100_000);
        longest_read = 0;
        write_ok(REG_CTRL, 1);
        wait_sweeps(2, 100_000);
        write_ok(REG_CTRL, 0);
        first = sweep_start_cycles[$];
        while (cycle < first + 300)
            @(negedge clk);
        fork
            begin
                logic [31:0] data;
                logic [1:0] resp;
                bit aborted;
                axil_read(gate_address(1, 40), data, resp, aborted);
            end
            begin
                int accepted = ar_count;
                while (ar_count == accepted)
                    @(negedge clk);
                wait_clk(6);
                reset_pulse(1'b0, 1'b1);
            end
        join
        timed_read(REG_ID, ID_VALUE, limit, "first read after axi_rst_n");
        timed_write(REG_IRQ_EN, 32'h0A5, limit, "first write after axi_rst_n");
        timed_read(REG_IRQ_EN, 32'h0A5, limit, "IRQ_EN read after axi_rst_n");
        timed_read(gate_address(3, 63), 32'(case_start(0, 3, 63)), limit, "gate read after axi_rst_n");
        poll_gates(limit, reads);
        note($sformatf("%0d gate reads polled after the reset, longest %0d cycles", reads, longest_read));
        write_ok(REG_IRQ_EN, 0);
        wait_packets(2, 200_000);
        check_sticky(0, 0, 0);
    endtask

    // One write, then a second write and a read of the same register. Each step of the loop is
    // one sampling point, half a clk cycle before an axi_clk edge.
    logic [31:0] irq_en_value = 0;

    task automatic ordered_trial(int gap, int bready_low, int ar_delay, output bit coincident);
        logic [31:0] first = random32() & 32'hFFF;
        logic [31:0] second = first ^ ((random32() & 32'hFFF) | 32'h1);
        logic [31:0] rdata = 'x;
        logic [1:0] rresp = 'x;
        logic [1:0] bresp [2];
        int step = 0;
        int phase = 0;
        int second_step = -1;
        int aw_step = -1;
        int w_step = -1;
        int ar_step = -1;
        int b_seen = 0;
        int r_seen = 0;
        coincident = 1'b0;
        axi_align();
        s_axil_rready = 1'b1;
        s_axil_bready = bready_low == 0;
        s_axil_awaddr = REG_IRQ_EN;
        s_axil_wdata = first;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        while (b_seen < 2 || r_seen < 1) begin
            bit aw_now;
            bit w_now;
            bit ar_now;

            // Present the second write and the read on their steps
            if (phase == 1 && step == second_step) begin
                s_axil_awaddr = REG_IRQ_EN;
                s_axil_wdata = second;
                s_axil_awvalid = 1'b1;
                s_axil_wvalid = 1'b1;
            end
            if (phase == 1 && step == second_step + ar_delay) begin
                s_axil_araddr = REG_IRQ_EN;
                s_axil_arvalid = 1'b1;
            end

            // Sample the handshakes of the coming edge
            aw_now = s_axil_awvalid && s_axil_awready;
            w_now = s_axil_wvalid && s_axil_wready;
            ar_now = s_axil_arvalid && s_axil_arready;
            if (s_axil_bvalid && s_axil_bready) begin
                if (b_seen < 2)
                    bresp[b_seen] = s_axil_bresp;
                b_seen++;
            end
            if (s_axil_rvalid && s_axil_rready) begin
                rdata = s_axil_rdata;
                rresp = s_axil_rresp;
                r_seen++;
            end
            if (phase == 1 && step >= second_step) begin
                if (aw_now)
                    aw_step = step;
                if (w_now)
                    w_step = step;
                if (ar_now)
                    ar_step = step;
            end
            axi_step();
            step++;
            if (aw_now)
                s_axil_awvalid = 1'b0;
            if (w_now)
                s_axil_wvalid = 1'b0;
            if (ar_now)
                s_axil_arvalid = 1'b0;
            if (step >= bready_low)
                s_axil_bready = 1'b1;
            if (phase == 0 && !s_axil_awvalid && !s_axil_wvalid) begin
                phase = 1;
                second_step = step + gap;
            end
            if (step > 400) begin
                fail($sformatf("ordered trial (gap %0d, bready low %0d, AR delay %0d): %0d responses of 2, %0d reads of 1 after 400 axi_clk cycles",
                               gap, bready_low, ar_delay, b_seen, r_seen));
                drop_write();
                drop_read();
                return;
            end
        end
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;

        // Judge the read by the order of the handshakes
        coincident = aw_step == ar_step && w_step == ar_step;
        if (b_seen != 2 || r_seen != 1 || bresp[0] !== 0 || bresp[1] !== 0 || rresp !== 0)
            fail($sformatf("ordered trial (gap %0d, bready low %0d, AR delay %0d): %0d write and %0d read responses, bresp %0d %0d, rresp %0d",
                           gap, bready_low, ar_delay, b_seen, r_seen, bresp[0], bresp[1], rresp));
        else if (coincident && rdata !== second)
            fail($sformatf("write of %h and read of IRQ_EN accepted on one edge (gap %0d, bready low %0d, AR delay %0d, step %0d): read %h, the value written before was %h",
                           second, gap, bready_low, ar_delay, ar_step, rdata, first));
        else if (!coincident && rdata !== second && rdata !== first && rdata !== irq_en_value)
            fail($sformatf("read of IRQ_EN gave %h, written %h then %h over %h", rdata, first, second, irq_en_value));
        read_expect(REG_IRQ_EN, second);
        irq_en_value = second;
    endtask

    task automatic test_write_read();
        int coincident_trials [2] = '{0, 0};
        int trials [2] = '{0, 0};
        power_on();
        irq_en_value = 0;

        // Vary the gap after the first write, the time BREADY stays low and the AR delay
        for (int bready_low = 0; bready_low <= 6; bready_low += 2)
            for (int gap = 0; gap <= 4; gap++)
                for (int ar_delay = 0; ar_delay <= (bready_low == 0 ? 2 : 8); ar_delay++) begin
                    bit coincident;
                    int family = bready_low != 0;
                    ordered_trial(gap, bready_low, ar_delay, coincident);
                    trials[family]++;
                    coincident_trials[family] += coincident;
                end
        note($sformatf("same-edge write and read in %0d of %0d trials with BREADY high, %0d of %0d with BREADY low first",
                       coincident_trials[0], trials[0], coincident_trials[1], trials[1]));
        if (coincident_trials[0] == 0 || coincident_trials[1] == 0)
            fail("no trial had the write and the read accepted on one edge, so the order was not checked");
        write_ok(REG_IRQ_EN, 0);
    endtask

    // Three writes behind a response that waits for BREADY. Write 1 is answered first, write 2
    // follows while that answer waits, and write 3 is presented once write 2 is accepted. Steps
    // are sampling points as in ordered_trial, counted from the presentation of write 1.
    localparam int QUEUE_BOUND = 20;
    localparam int QUEUE_HOLD = 30;
    localparam int QUEUE_QUIET = 10;
    localparam logic [15:0] UNLISTED [4] = '{16'h0014, 16'h0030, 16'h2800, 16'hFFFC};

    task automatic queue_trial(bit first_error, int order, int bready_delay, output int gap, output int held,
                              output bit aborted);
        logic [15:0] address [3];
        logic [31:0] data [3];
        logic [1:0] expected [3];
        logic [31:0] old_value;
        logic [31:0] value;
        logic [15:0] check_address;
        logic [31:0] check_mask;
        logic [31:0] check_value;
        int aw_due [3] = '{0, -1, -1};
        int w_due [3] = '{0, -1, -1};
        int aw_step [3] = '{-1, -1, -1};
        int w_step [3] = '{-1, -1, -1};
        int aw_owner = -1;
        int w_owner = -1;
        int b_step [$];
        logic [1:0] bresp [$];
        int answered = -1;
        int accepted = -1;
        int rise = -1;
        int ar_due = -1;
        int ar_step = -1;
        int r_step = -1;
        logic [31:0] rdata = 'x;
        logic [1:0] rresp = 'x;
        int step = 0;
        string what;
        gap = -1;
        held = -1;
        aborted = 1'b0;

        // Pick the writes, one OKAY and one SLVERR, and write 3 like write 1
        old_value = random32() & 32'hFFF;
        value = old_value ^ ((random32() & 32'hFFF) | 32'h1);
        for (int n = 0; n < 3; n++) begin
            bit error = (n == 1) ? !first_error : first_error;
            address[n] = error ? UNLISTED[(order + n) % 4] : REG_IRQ_EN;
            data[n] = error ? 32'h1 : (n == 1 ? value : value ^ 32'h800);
            expected[n] = error ? 2'd2 : 2'd0;
        end
        if (first_error) begin
            check_address = REG_IRQ_EN;
            check_mask = 32'hFFFF_FFFF;
            check_value = value;
        end else begin
            check_address = REG_STICKY;
            check_mask = 32'(1 << STICKY_DECODE);
            check_value = 32'(1 << STICKY_DECODE);
        end

        // Start from a known IRQ_EN and a clear STICKY.decode
        write_ok(REG_IRQ_EN, old_value);
        write_ok(REG_STICKY, 32'(1 << STICKY_DECODE));
        read_expect(REG_STICKY, 0, 32'(1 << STICKY_DECODE));
        if (s_axil_bvalid || s_axil_rvalid)
            fail("BVALID or RVALID high before the trial");
        what = $sformatf("%s, BREADY %0d steps after it, from cycle %0d",
                         queue_series(first_error, order), bready_delay, cycle);

        axi_align();
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b1;
        while (b_step.size() < 3 || r_step < 0 || step < b_step[2] + QUEUE_QUIET) begin
            bit aw_now;
            bit w_now;
            bit ar_now;

            // Present write 2 once write 1 is answered, in the trial's order
            if (answered < 0 && aw_step[0] >= 0 && w_step[0] >= 0 && s_axil_bvalid) begin
                answered = step;
                aw_due[1] = step + (order == 2 ? 2 : 0);
                w_due[1] = step + (order == 1 ? 2 : 0);
            end
            for (int n = 0; n < 3; n++) begin
                if (step == aw_due[n]) begin
                    s_axil_awaddr = address[n];
                    s_axil_awvalid = 1'b1;
                    aw_owner = n;
                end
                if (step == w_due[n]) begin
                    s_axil_wdata = data[n];
                    s_axil_wvalid = 1'b1;
                    w_owner = n;
                end
            end

            // Sample the write handshakes of the coming edge
            aw_now = s_axil_awvalid && s_axil_awready;
            w_now = s_axil_wvalid && s_axil_wready;
            if (aw_now)
                aw_step[aw_owner] = step;
            if (w_now)
                w_step[w_owner] = step;

            // Once write 2 is in, present write 3 and the read and schedule BREADY
            if (accepted < 0 && aw_step[1] >= 0 && w_step[1] >= 0) begin
                accepted = step;
                aw_due[2] = step + 1 + ((order + 1) % 3 == 2 ? 2 : 0);
                w_due[2] = step + 1 + ((order + 1) % 3 == 1 ? 2 : 0);
                ar_due = step + 1;
                rise = step + bready_delay;
            end
            if (rise >= 0 && step >= rise)
                s_axil_bready = 1'b1;
            if (step == ar_due) begin
                s_axil_araddr = check_address;
                s_axil_arvalid = 1'b1;
            end
            ar_now = s_axil_arvalid && s_axil_arready;
            if (ar_now)
                ar_step = step;

            // Record the responses
            if (s_axil_bvalid && b_step.size() >= 3)
                fail($sformatf("%s: BVALID (bresp %0d) at step %0d after the three responses", what, s_axil_bresp, step));
            if (s_axil_bvalid && s_axil_bready) begin
                b_step.push_back(step);
                bresp.push_back(s_axil_bresp);
            end
            if (s_axil_rvalid && s_axil_rready) begin
                r_step = step;
                rdata = s_axil_rdata;
                rresp = s_axil_rresp;
            end

            // Write 3 must wait until a response has been taken
            if ((aw_now && aw_owner == 2) || (w_now && w_owner == 2))
                if (b_step.size() == 0 || b_step[0] == step)
                    fail($sformatf("%s: write 3 %s accepted at step %0d with write 1 answered at step %0d and not taken, write 2 accepted at step %0d (AWVALID %0d AWREADY %0d WVALID %0d WREADY %0d BVALID %0d BREADY %0d)",
                                   what, aw_now && aw_owner == 2 ? "AW" : "W", step, answered, accepted,
                                   s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready));

            // Bound every wait
            for (int n = 0; n < 3; n++) begin
                int from_aw = aw_due[n];
                int from_w = w_due[n];
                if (n == 2) begin
                    int taken = b_step.size() > 0 ? b_step[0] : 1 << 30;
                    from_aw = from_aw > taken ? from_aw : taken;
                    from_w = from_w > taken ? from_w : taken;
                end
                if (aw_due[n] >= 0 && aw_step[n] < 0 && step - from_aw >= QUEUE_BOUND) begin
                    fail($sformatf("%s: AW of write %0d presented at step %0d not accepted by step %0d (AWREADY %0d, BVALID %0d, %0d responses taken)",
                                   what, n + 1, aw_due[n], step, s_axil_awready, s_axil_bvalid, b_step.size()));
                    aborted = 1'b1;
                end
                if (w_due[n] >= 0 && w_step[n] < 0 && step - from_w >= QUEUE_BOUND) begin
                    fail($sformatf("%s: W of write %0d presented at step %0d not accepted by step %0d (WREADY %0d, BVALID %0d, %0d responses taken)",
                                   what, n + 1, w_due[n], step, s_axil_wready, s_axil_bvalid, b_step.size()));
                    aborted = 1'b1;
                end
            end
            if (answered < 0 && aw_step[0] >= 0 && w_step[0] >= 0
                    && step - (aw_step[0] > w_step[0] ? aw_step[0] : w_step[0]) >= QUEUE_BOUND) begin
                fail($sformatf("%s: write 1 not answered %0d steps after its handshakes", what, QUEUE_BOUND));
                aborted = 1'b1;
            end
            if (ar_due >= 0 && r_step < 0 && step - ar_due >= 2 * QUEUE_BOUND) begin
                fail($sformatf("%s: read of %h presented at step %0d not answered by step %0d (AR handshake at step %0d)",
                               what, check_address, ar_due, step, ar_step));
                aborted = 1'b1;
            end
            if (step > 300 || b_step.size() > 3) begin
                fail($sformatf("%s: %0d responses after %0d steps", what, b_step.size(), step));
                aborted = 1'b1;
            end
            if (aborted) begin
                drop_write();
                drop_read();
                return;
            end

            axi_step();
            step++;
            if (aw_now)
                s_axil_awvalid = 1'b0;
            if (w_now)
                s_axil_wvalid = 1'b0;
            if (ar_now)
                s_axil_arvalid = 1'b0;
        end
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        gap = b_step[1] - b_step[0];
        held = (aw_step[2] < w_step[2] ? aw_step[2] : w_step[2]) - accepted - 1;

        // Responses in order and the effect of write 2
        if (bresp[0] !== expected[0] || bresp[1] !== expected[1] || bresp[2] !== expected[2])
            fail($sformatf("%s: responses %0d %0d %0d at steps %0d %0d %0d, expected %0d %0d %0d",
                           what, bresp[0], bresp[1], bresp[2], b_step[0], b_step[1], b_step[2],
                           expected[0], expected[1], expected[2]));
        if (rresp !== 2'd0 || (rdata & check_mask) !== check_value)
            fail($sformatf("%s: read of %h at step %0d gave response %0d, data %h, expected %h under mask %h",
                           what, check_address, r_step, rresp, rdata, check_value, check_mask));
        if (bready_delay >= QUEUE_HOLD && r_step >= rise)
            fail($sformatf("%s: read of %h answered at step %0d, not before BREADY rose at step %0d",
                           what, check_address, r_step, rise));
        read_expect(REG_IRQ_EN, first_error ? value : value ^ 32'h800);
    endtask

    function automatic string queue_series(bit first_error, int order);
        string first = first_error ? "SLVERR" : "OKAY";
        string halves [3] = '{"AW with W", "AW first", "W first"};
        return $sformatf("write 1 %s, write 2 %s", first, halves[order]);
    endfunction

    task automatic test_write_queue();
        int delays [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, QUEUE_HOLD};
        power_on();

        // Sweep the order of the responses, the order of AW and W, and the rise of BREADY
        for (int first_error = 0; first_error < 2; first_error++)
            for (int order = 0; order < 3; order++) begin
                string series = queue_series(first_error, order);
                string gap_text = "";
                int gaps [$];
                int held;
                int coincident = -1;
                foreach (delays[i]) begin
                    int gap;
                    bit aborted;
                    queue_trial(first_error, order, delays[i], gap, held, aborted);
                    if (aborted)
                        return;
                    gaps.push_back(gap);
                    gap_text = {gap_text, $sformatf(" %0d", gap)};
                end

                // Find the delay whose BREADY met the answer of write 2
                for (int i = 1; i < delays.size() - 1; i++)
                    if (coincident < 0 && gaps[i] == 1 && gaps[i - 1] > 1)
                        coincident = delays[i];
                note($sformatf("%s: steps between the first two responses%s, write 3 held %0d steps with BREADY low",
                               series, gap_text, held));
                if (coincident < 0)
                    fail($sformatf("%s: no BREADY rise met the answer of write 2, steps between responses%s",
                                   series, gap_text));
                else
                    note($sformatf("%s: BREADY rose in the cycle write 2 was answered at delay %0d", series, coincident));
            end
        write_ok(REG_STICKY, 32'(1 << STICKY_DECODE));
        write_ok(REG_IRQ_EN, 0);
    endtask

    // BIST reads in consecutive cycles, each checked 5 cycles after its strobes
    task automatic test_bist_latency();
        localparam int WORDS = 16;
        logic [63:0] words [SRAMS][WORDS];
        power_on();
        while (cycle < last_release + 2048 + 16)
            @(negedge clk);

        note("BIST writes of words 0 to 15 in all 18 SRAMs");
        for (int sram = 0; sram < SRAMS; sram++)
            for (int address = 0; address < WORDS; address++) begin
                logic [31:0] high = random32();
                logic [31:0] low = random32();
                words[sram][address] = {high, 8'(sram), 8'(address), low[15:0]};
                bist_access(sram, 1'b1, 11'(address), words[sram][address], '1);
            end

        note("BIST reads of 16 consecutive cycles with mbist_en all ones");
        for (int sram = 0; sram < SRAMS; sram++) begin
            logic [63:0] mask = sram_data_mask(sram);
            int wrong = 0;
            string first_wrong = "";
            @(negedge clk);
            mbist_en = '1;
            mbist_sel = 5'(sram);
            mbist_bm = '1;
            for (int i = 0; i < WORDS + 8; i++) begin
                if (i >= 5) begin
                    int read = i - 5 < WORDS ? i - 5 : WORDS - 1;
                    logic [63:0] expected = words[sram][read] & mask;
                    if (mbist_dout !== expected) begin
                        if (wrong == 0) begin
                            first_wrong = $sformatf("read of address %0d shows %h, expected %h", read, mbist_dout, expected);
                            for (int k = 0; k < WORDS; k++)
                                if (mbist_dout === (words[sram][k] & mask))
                                    first_wrong = {first_wrong, $sformatf(" (the word of address %0d)", k)};
                        end
                        wrong++;
                    end
                end
                if (i < WORDS) begin
                    mbist_addr = 11'(i);
                    mbist_din = ~words[sram][i];
                    mbist_men = 1'b1;
                    mbist_ren = 1'b1;
                end else begin
                    mbist_men = 1'b0;
                    mbist_ren = 1'b0;
                end
                @(negedge clk);
            end
            if (wrong > 0)
                fail($sformatf("SRAM %0d: %0d of %0d checks wrong 5 cycles after the strobes, first %s",
                               sram, wrong, WORDS + 3, first_wrong));
        end
        mbist_en = '0;
        mbist_sel = '0;
        mbist_addr = '0;
        mbist_din = '0;

        // BIST leaves the gate table and the spectrum memory with its own data
        for (int c = 0; c < 4; c++)
            for (int g = 0; g < 256; g++)
                gate_shadow[c][g] = -1;
        reset_pulse(1'b1, 1'b1);
    endtask

    // Write CTRL.run = 0 and check that no sweep starts after its BVALID, except one in acquisition then
    task automatic stop_trial(string what);
        longint answered;
        longint allowed = -1;
        string situation;
        int sweep_length = 64 * case_pulses(0) * case_period(0);
        write_ok(REG_CTRL, 0);
        answered = b_cycle;
        foreach (sweep_start_cycles[i])
            if (sweep_start_cycles[i] <= answered && answered < sweep_start_cycles[i] + sweep_length)
                allowed = sweep_start_cycles[i];
        situation = allowed >= 0 ? "after the sweep in acquisition" : "with no sweep in acquisition";
        wait_not_running(50_000);
        wait_clk(200);
        for (int i = 0; i < sweep_start_cycles.size(); i++)
            if (sweep_start_cycles[i] > answered && sweep_start_cycles[i] != allowed)
                fail($sformatf("%s: sweep started in cycle %0d, %0d cycles after the BVALID of CTRL.run = 0 in cycle %0d, %s",
                               what, sweep_start_cycles[i], sweep_start_cycles[i] - answered, answered, situation));
        wait_idle(200_000);
    endtask

    task automatic test_run_stop();
        load_case(0, "resets");
        power_on();
        program_case(0);
        write_ok(REG_STICKY, 32'hFFF);

        note("CTRL.run = 0 written after the end of a sweep");
        for (int trial = 0; trial < 9; trial++) begin
            int delay = 5 * trial;
            longint ended;
            write_ok(REG_CTRL, 1);
            wait_sweeps(sweeps_started + 1, 50_000);
            while (in_sweep)
                @(negedge clk);
            ended = cycle;
            wait_clk(delay);
            stop_trial($sformatf("stop %0d cycles after the sweep end in cycle %0d", cycle - ended, ended));
        end

        note("CTRL.run = 1 and 0 from idle");
        for (int delay = 0; delay < 8; delay++) begin
            longint started;
            write_ok(REG_CTRL, 1);
            started = aw_cycle > w_cycle ? aw_cycle : w_cycle;
            wait_clk(delay);
            stop_trial($sformatf("stop %0d cycles after CTRL.run = 1 in cycle %0d", cycle - started, started));
        end

        // Sweeps must still start and complete normally
        note("sweeps after the stops");
        begin
            longint written;
            int first_packet = packets_done;
            write_ok(REG_STICKY, 32'hFFF);
            write_ok(REG_CTRL, 1);
            written = aw_cycle > w_cycle ? aw_cycle : w_cycle;
            wait_sweeps(sweeps_started + 1, 50_000);
            note($sformatf("first trigger %0d cycles after the AW and W handshakes of CTRL.run = 1",
                           sweep_start_cycles[$] - written));
            wait_sweeps(sweeps_started + 1, 50_000);
            note($sformatf("second sweep started %0d cycles after the end of the first",
                           sweep_start_cycles[$] - sweep_start_cycles[$ - 1] - 64 * case_pulses(0) * case_period(0)));
            stop_trial("stop after two sweeps");
            if (packets_done != first_packet + 2)
                fail($sformatf("%0d packets after two sweeps", packets_done - first_packet));
            check_sticky(0, 0, 0);
        end
    endtask

    // Run selection
    initial begin
        int seed = 0;
        string sram_init;
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
        note("start");
        if ($value$plusargs("sram_init=%s", sram_init)) begin
            if (sram_init != "random")
                fail($sformatf("unknown sram_init %s", sram_init));
            random_start = 1'b1;
            start_state = 32'(seed) * 32'h9E37_79B9 + 32'h6A09_E667;
            if (start_state == 0)
                start_state = 32'h6A09_E667;
        end
        // Split a comma-separated list and run its tests in turn
        begin
            string names [$];
            string list;
            int from = 0;
            list = test_name;
            for (int i = 0; i <= list.len(); i++)
                if (i == list.len() || list[i] == ",") begin
                    names.push_back(list.substr(from, i - 1));
                    from = i + 1;
                end
            foreach (names[n]) begin
                test_name = names[n];
                restart_bench();
                note("test start");
                case (test_name)
                    "workload": test_workload();
                    "r2": test_r2();
                    "r3": test_r3();
                    "r5": test_r5();
                    "r6": test_r6();
                    "r7": test_r7();
                    "r8": test_r8();
                    "r9": test_r9();
                    "mix": test_mix();
                    "limits": test_limits();
                    "resets": test_resets();
                    "dense": test_dense();
                    "gate_order": test_gate_order();
                    "gate_read": test_gate_read();
                    "write_read": test_write_read();
                    "write_queue": test_write_queue();
                    "bist_latency": test_bist_latency();
                    "run_stop": test_run_stop();
                    default: fail("unknown test");
                endcase
                wait_clk(16);
                if (pkt_queue.size() != 0 || pkt_active)
                    fail($sformatf("%0d packets still awaited at the end", pkt_queue.size() + pkt_active));
                note($sformatf("%0d sweeps, %0d packets, %0d words, %0d errors so far, cycle %0d",
                               sweeps_started, packets_done, words_seen, errors, cycle));
            end
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
