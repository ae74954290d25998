// Sample latency bench

`timescale 1ns/1ps

module sample_latency_tb;

    localparam real HALF_NS = 5.882;
    localparam int  PERIOD = 64;
    localparam int  WIDTH = 4;
    localparam int  PULSES = 6;
    localparam int  CLEAR_CYCLES = 2100;
    localparam logic [11:0] BACKGROUND = 12'h100;
    localparam logic [11:0] INSIDE = 12'h001;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;
    logic [95:0] adc_data = '0;
    logic        laser_trig;
    logic        laser_step;
    logic        laser_sweep;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic [15:0] s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        irq;
    logic [63:0] mbist_dout;
    logic [19:0] scan_out;

    fbg_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .adc_data      (adc_data),
        .laser_trig    (laser_trig),
        .laser_step    (laser_step),
        .laser_sweep   (laser_sweep),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .s_axil_awaddr (s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (s_axil_wdata),
        .s_axil_wstrb  (4'hF),
        .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready),
        .s_axil_araddr (16'h0000),
        .s_axil_arvalid(1'b0),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (1'b1),
        .irq           (irq),
        .mbist_addr    (11'd0),
        .mbist_din     (64'd0),
        .mbist_bm      (64'd0),
        .mbist_men     (1'b0),
        .mbist_wen     (1'b0),
        .mbist_ren     (1'b0),
        .mbist_en      (18'd0),
        .mbist_sel     (5'd0),
        .mbist_dout    (mbist_dout),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    // Partition feed ports and input registers
    logic [3:0]       port_valid;
    logic [3:0][12:0] port_sum;
    logic [3:0]       held_valid;
    logic [3:0][12:0] held_sum;
    assign port_valid[0] = dut.u_fiber0.feed_valid;
    assign port_valid[1] = dut.u_fiber1.feed_valid;
    assign port_valid[2] = dut.u_fiber2.feed_valid;
    assign port_valid[3] = dut.u_fiber3.feed_valid;
    assign port_sum[0]   = dut.u_fiber0.feed_sum;
    assign port_sum[1]   = dut.u_fiber1.feed_sum;
    assign port_sum[2]   = dut.u_fiber2.feed_sum;
    assign port_sum[3]   = dut.u_fiber3.feed_sum;
    assign held_valid[0] = dut.u_fiber0.u_feed_in.beat_valid;
    assign held_valid[1] = dut.u_fiber1.u_feed_in.beat_valid;
    assign held_valid[2] = dut.u_fiber2.u_feed_in.beat_valid;
    assign held_valid[3] = dut.u_fiber3.u_feed_in.beat_valid;
    assign held_sum[0]   = dut.u_fiber0.u_feed_in.beat_sum;
    assign held_sum[1]   = dut.u_fiber1.u_feed_in.beat_sum;
    assign held_sum[2]   = dut.u_fiber2.u_feed_in.beat_sum;
    assign held_sum[3]   = dut.u_fiber3.u_feed_in.beat_sum;

    // Clocks in phase from one process
    int cycle = 0;
    initial forever begin
        #(HALF_NS);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        cycle = cycle + 1;
        #(HALF_NS);
        clk = 1'b0;
    end

    int limit = 6;
    int failures = 0;

    task automatic fail(string message);
        $display("FAIL: %s", message);
        failures++;
    endtask

    // Gate of channel c: offset in samples and the distinctive last sample
    function automatic int gate_start(int c);
        return 21 + 9 * c;
    endfunction

    function automatic logic [11:0] last_sample(int c, int pulse);
        return 12'h800 + 12'(16 * c + pulse);
    endfunction

    // Register write on axi_clk, answered with OKAY. The slave's readies
    // come from registers, so a handshake seen after one edge completes at
    // the next.
    task automatic axil_write(logic [15:0] address, logic [31:0] data);
        int guard = 0;
        bit address_taken;
        bit data_taken;
        @(posedge axi_clk);
        #1;
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        while (s_axil_awvalid || s_axil_wvalid) begin
            address_taken = s_axil_awvalid && s_axil_awready;
            data_taken = s_axil_wvalid && s_axil_wready;
            @(posedge axi_clk);
            #1;
            if (address_taken)
                s_axil_awvalid = 1'b0;
            if (data_taken)
                s_axil_wvalid = 1'b0;
            if (++guard > 100) begin
                fail($sformatf("write to %h not accepted", address));
                return;
            end
        end
        while (!s_axil_bvalid) begin
            @(posedge axi_clk);
            #1;
            if (++guard > 100) begin
                fail($sformatf("write to %h not answered", address));
                return;
            end
        end
        if (s_axil_bresp != 2'b00)
            fail($sformatf("write to %h answered %0d", address, s_axil_bresp));
        @(posedge axi_clk);
        #1;
        s_axil_bready = 1'b0;
    endtask

    // Drive each cycle's samples after its rising edge. Cycle 0 of a pulse is
    // the one with laser_trig high at the pin.
    int pulse = -1;
    int pulse_cycle = 0;
    int last_cycle [4][$];
    int last_pulse [4][$];
    always @(posedge clk) begin
        #1;
        if (laser_trig) begin
            pulse = pulse + 1;
            pulse_cycle = cycle;
        end
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 2; k++) begin
                int position;
                logic [11:0] value;
                position = 2 * (cycle - pulse_cycle) + k;
                value = BACKGROUND;
                if (pulse >= 0) begin
                    if (position >= gate_start(c) && position < gate_start(c) + WIDTH - 1)
                        value = INSIDE;
                    if (position == gate_start(c) + WIDTH - 1) begin
                        value = last_sample(c, pulse);
                        last_cycle[c].push_back(cycle);
                        last_pulse[c].push_back(pulse);
                    end
                end
                adc_data[24 * c + 12 * k +: 12] = value;
            end
        end
    end

    // Watch the feed in the middle of each cycle
    int port_cycle [4][$];
    int worst [4];
    int measured [4];
    always @(negedge clk) begin
        for (int f = 0; f < 4; f++) begin
            logic [12:0] expected;
            if (port_valid[f])
                port_cycle[f].push_back(cycle);
            if (held_valid[f]) begin
                if (last_cycle[f].size() == 0) begin
                    fail($sformatf("u_fiber%0d took a feed beat with no gate pending", f));
                end else begin
                    int sample_cycle;
                    int from_port;
                    int which;
                    sample_cycle = last_cycle[f].pop_front();
                    which = last_pulse[f].pop_front();
                    from_port = port_cycle[f].size() > 0 ? port_cycle[f].pop_front() : -1;
                    expected = 13'(int'(last_sample(f, which)) + (WIDTH - 1) * int'(INSIDE));
                    if (held_sum[f] != expected)
                        fail($sformatf("u_fiber%0d pulse %0d: sum %0d in the input register, expected %0d",
                                       f, which, held_sum[f], expected));
                    $display("FIBER %0d PULSE %0d SAMPLE %0d PORT %0d REGISTER %0d LATENCY %0d SUM %0d",
                             f, which, sample_cycle, from_port, cycle, cycle - sample_cycle, held_sum[f]);
                    measured[f]++;
                    if (cycle - sample_cycle > worst[f])
                        worst[f] = cycle - sample_cycle;
                    if (cycle - sample_cycle > limit)
                        fail($sformatf("u_fiber%0d pulse %0d: %0d cycles from the last sample to the input register, limit %0d",
                                       f, which, cycle - sample_cycle, limit));
                end
            end
            if (last_cycle[f].size() > 0 && cycle - last_cycle[f][0] > 3 * limit)
                fail($sformatf("u_fiber%0d: no feed beat %0d cycles after the last sample of pulse %0d",
                               f, cycle - last_cycle[f][0], last_pulse[f][0]));
        end
    end

    initial begin
        void'($value$plusargs("limit=%d", limit));
        $display("limit %0d cycles", limit);

        // Reset for the specified lengths
        repeat (16) @(posedge clk);
        #1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;

        // Wait out the partitions' memory clear, which holds the first sweep
        repeat (CLEAR_CYCLES) @(posedge clk);

        // One gate a channel at a short period
        axil_write(16'h0024, PERIOD);
        axil_write(16'h0020, 32'd0);
        for (int c = 0; c < 4; c++) begin
            axil_write(16'h0040 + 16'(4 * c), 32'(WIDTH) << 16);
            axil_write(16'h0050 + 16'(4 * c), 32'd0);
            axil_write(16'h1000 + 16'(4 * 256 * c), 32'(gate_start(c)));
        end
        axil_write(16'h0004, 32'd1);

        // Watch the pulses, then stop
        for (int guard = 0; guard < (PULSES + 2) * PERIOD; guard++) begin
            @(posedge clk);
            if (pulse >= PULSES)
                break;
        end
        repeat (4 * limit) @(posedge clk);
        for (int f = 0; f < 4; f++) begin
            if (measured[f] < PULSES)
                fail($sformatf("u_fiber%0d: %0d of %0d pulses measured", f, measured[f], PULSES));
            $display("WORST %0d %0d %0d", f, worst[f], measured[f]);
        end
        if (failures == 0)
            $display("LATENCY PASS");
        else
            $display("LATENCY FAIL %0d", failures);
        $finish;
    end

    // Watchdog
    initial begin
        #(2.0 * HALF_NS * ((PULSES + 20) * PERIOD * 2 + CLEAR_CYCLES));
        $display("FAIL: watchdog");
        $display("LATENCY FAIL watchdog");
        $finish;
    end

endmodule
