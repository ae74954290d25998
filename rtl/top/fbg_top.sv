// Subsystem top level

module fbg_top (
    input  logic        clk,
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        axi_rst_n,

    input  logic [95:0] adc_data,

    output logic        laser_trig,
    output logic        laser_step,
    output logic        laser_sweep,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        irq,

    input  logic [10:0] mbist_addr,
    input  logic [63:0] mbist_din,
    input  logic [63:0] mbist_bm,
    input  logic        mbist_men,
    input  logic        mbist_wen,
    input  logic        mbist_ren,
    input  logic [17:0] mbist_en,
    input  logic [4:0]  mbist_sel,
    output logic [63:0] mbist_dout,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    // Reset tree
    logic       core_rst_n;
    logic       axi_core_rst_n;
    logic [3:0] fiber_rst_n;

    rst_sync #(.STAGES(3)) u_core_reset (
        .clk      (clk),
        .rst_in_n (rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(core_rst_n)
    );

    rst_sync #(.STAGES(3)) u_axi_reset (
        .clk      (axi_clk),
        .rst_in_n (axi_rst_n),
        .scan_mode(scan_mode),
        .rst_out_n(axi_core_rst_n)
    );

    // Give each partition its own reset relay
    genvar f;
    generate
        for (f = 0; f < 4; f++) begin : g_fiber_reset
            rst_sync #(.STAGES(1)) u_relay (
                .clk      (clk),
                .rst_in_n (core_rst_n),
                .scan_mode(scan_mode),
                .rst_out_n(fiber_rst_n[f])
            );
        end
    endgenerate

    // Bridge between the clock domains
    logic        bridge_req;
    logic        bridge_write;
    logic [13:0] bridge_addr;
    logic [22:0] bridge_wdata;
    logic        bridge_ack;
    logic        bridge_error;
    logic [31:0] bridge_rdata;

    // Configuration and status
    logic             ctrl_run;
    logic [2:0]       pulses;
    logic [15:0]      period;
    logic [3:0][11:0] dark;
    logic [3:0][2:0]  scale;
    logic [3:0][6:0]  width;
    logic [3:0][7:0]  count;
    logic             running;
    logic             held_event;
    logic             done_event;
    logic [3:0]       sat_event;
    logic [3:0]       fault_event;
    logic             buffer_not_empty;

    // Gate table access
    logic        table_req;
    logic        table_write;
    logic [9:0]  table_addr;
    logic [11:0] table_wdata;
    logic        table_done;
    logic [11:0] table_rdata;

    // Sequencer to gate units
    logic            sweep_start;
    logic [3:0][7:0] count_last;
    logic [15:0]     period_last;
    logic            pulse_next;
    logic            pulse_next_end;
    logic [5:0]      pulse_next_step;
    logic            pulse_next_first;
    logic            pulse_next_sweep;

    // Samples and gate words
    logic [3:0][1:0][12:0] sample;
    logic [3:0]            word_valid;
    logic                  word_start;
    logic [1:0]            word_index;
    logic [3:0]            word_epoch;
    logic [47:0]           word_data;
    logic [3:0][1:0]       fifo_count;
    logic [3:0][3:0]       expect_epoch;

    // Partition ports
    logic [3:0]        feed_valid;
    logic [3:0]        feed_swap;
    logic [3:0][12:0]  feed_sum;
    logic [3:0][7:0]   feed_grating;
    logic [3:0][5:0]   feed_step;
    logic [3:0]        feed_first;
    logic [3:0]        feed_sat;
    logic [3:0]        feed_invalid;
    logic [3:0]        ctl_start;
    logic [3:0][7:0]   ctl_count;
    logic [3:0]        ctl_busy;
    logic [3:0]        ctl_ready;
    logic [3:0]        cfg_req;
    logic              cfg_we;
    logic [6:0]        cfg_addr;
    logic [15:0]       cfg_wdata;
    logic [3:0][15:0]  cfg_rdata;
    logic [3:0]        res_req;
    logic [3:0]        res_ack;
    logic [3:0][63:0]  res_data;
    logic [3:0]        res_last;
    logic [3:0][63:0]  fiber_mbist_dout;

    // Result path
    logic [2:0]  out_count;
    logic        out_valid;
    logic [63:0] out_data;
    logic        out_last;

    // Memory test nets
    logic [10:0]     bist_addr;
    logic [63:0]     bist_din;
    logic [63:0]     bist_bm;
    logic            bist_men;
    logic            bist_wen;
    logic            bist_ren;
    logic [3:0][3:0] fiber_bist_en;
    logic [1:0]      fiber_bist_sel;
    logic            table_bist_en;
    logic            buffer_bist_en;
    logic [47:0]     table_dout;
    logic [63:0]     buffer_dout;

    axil_port u_axil_port (
        .axi_clk       (axi_clk),
        .rst_n         (axi_core_rst_n),
        .core_rst_n    (core_rst_n),
        .s_axil_awaddr (s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata  (s_axil_wdata),
        .s_axil_wvalid (s_axil_wvalid),
        .s_axil_wready (s_axil_wready),
        .s_axil_bresp  (s_axil_bresp),
        .s_axil_bvalid (s_axil_bvalid),
        .s_axil_bready (s_axil_bready),
        .s_axil_araddr (s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata  (s_axil_rdata),
        .s_axil_rresp  (s_axil_rresp),
        .s_axil_rvalid (s_axil_rvalid),
        .s_axil_rready (s_axil_rready),
        .bridge_req    (bridge_req),
        .bridge_write  (bridge_write),
        .bridge_addr   (bridge_addr),
        .bridge_wdata  (bridge_wdata),
        .bridge_ack    (bridge_ack),
        .bridge_error  (bridge_error),
        .bridge_rdata  (bridge_rdata)
    );

    csr u_csr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .axi_rst_n       (axi_core_rst_n),
        .scan_en         (scan_en),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_addr     (bridge_addr),
        .bridge_wdata    (bridge_wdata),
        .bridge_ack      (bridge_ack),
        .bridge_error    (bridge_error),
        .bridge_rdata    (bridge_rdata),
        .ctrl_run        (ctrl_run),
        .pulses          (pulses),
        .period          (period),
        .dark            (dark),
        .scale           (scale),
        .width           (width),
        .count           (count),
        .running         (running),
        .fiber_busy      (ctl_busy),
        .buffer_not_empty(buffer_not_empty),
        .sat_event       (sat_event),
        .fault_event     (fault_event),
        .held_event      (held_event),
        .done_event      (done_event),
        .table_req       (table_req),
        .table_write     (table_write),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_done      (table_done),
        .table_rdata     (table_rdata),
        .cfg_req         (cfg_req),
        .cfg_we          (cfg_we),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata),
        .irq             (irq)
    );

    adc_front u_adc_front (
        .clk     (clk),
        .rst_n   (core_rst_n),
        .adc_data(adc_data),
        .dark    (dark),
        .sample  (sample)
    );

    pulse_seq u_pulse_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .run             (ctrl_run),
        .pulses          (pulses),
        .period          (period),
        .count           (count),
        .ctl_ready       (ctl_ready),
        .laser_trig      (laser_trig),
        .laser_step      (laser_step),
        .laser_sweep     (laser_sweep),
        .sweep_start     (sweep_start),
        .count_last      (count_last),
        .period_last     (period_last),
        .pulse_next      (pulse_next),
        .pulse_next_end  (pulse_next_end),
        .pulse_next_step (pulse_next_step),
        .pulse_next_first(pulse_next_first),
        .pulse_next_sweep(pulse_next_sweep),
        .running         (running),
        .held_event      (held_event)
    );

    gate_reader u_gate_reader (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .prime       (sweep_start),
        .period      (period_last),
        .count_last  (count_last),
        .fifo_count  (fifo_count),
        .expect_epoch(expect_epoch),
        .word_valid  (word_valid),
        .word_start  (word_start),
        .word_index  (word_index),
        .word_epoch  (word_epoch),
        .word_data   (word_data),
        .table_req   (table_req),
        .table_write (table_write),
        .table_addr  (table_addr),
        .table_wdata (table_wdata),
        .table_done  (table_done),
        .table_rdata (table_rdata),
        .bist_en     (table_bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr[7:0]),
        .bist_din    (bist_din[47:0]),
        .bist_bm     (bist_bm[47:0]),
        .sram_dout   (table_dout)
    );

    // One gate unit per ADC channel
    generate
        for (f = 0; f < 4; f++) begin : g_gate
            gate_unit u_gate_unit (
                .clk             (clk),
                .rst_n           (core_rst_n),
                .scan_en         (scan_en),
                .sample          (sample[f]),
                .width           (width[f]),
                .scale           (scale[f]),
                .count_last      (count_last[f]),
                .sweep_start     (sweep_start),
                .pulse_next      (pulse_next),
                .pulse_next_end  (pulse_next_end),
                .pulse_next_step (pulse_next_step),
                .pulse_next_first(pulse_next_first),
                .pulse_next_sweep(pulse_next_sweep),
                .word_valid      (word_valid[f]),
                .word_start      (word_start),
                .word_index      (word_index),
                .word_epoch      (word_epoch),
                .word_data       (word_data),
                .fifo_count      (fifo_count[f]),
                .expect_epoch    (expect_epoch[f]),
                .feed_valid      (feed_valid[f]),
                .feed_swap       (feed_swap[f]),
                .feed_sum        (feed_sum[f]),
                .feed_grating    (feed_grating[f]),
                .feed_step       (feed_step[f]),
                .feed_first      (feed_first[f]),
                .feed_sat        (feed_sat[f]),
                .feed_invalid    (feed_invalid[f]),
                .ctl_start       (ctl_start[f]),
                .ctl_count       (ctl_count[f]),
                .sat_event       (sat_event[f]),
                .fault_event     (fault_event[f])
            );
        end
    endgenerate

    result_collect u_result_collect (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .res_req  (res_req),
        .res_data (res_data),
        .res_last (res_last),
        .res_ack  (res_ack),
        .out_count(out_count),
        .out_valid(out_valid),
        .out_data (out_data),
        .out_last (out_last),
        .not_empty(buffer_not_empty),
        .bist_en  (buffer_bist_en),
        .bist_men (bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[9:0]),
        .bist_din (bist_din),
        .bist_bm  (bist_bm),
        .sram_dout(buffer_dout)
    );

    axis_out u_axis_out (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .in_valid     (out_valid),
        .in_data      (out_data),
        .in_last      (out_last),
        .count        (out_count),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast (m_axis_tlast),
        .done_event   (done_event)
    );

    mbist_port u_mbist_port (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_addr    (mbist_addr),
        .mbist_din     (mbist_din),
        .mbist_bm      (mbist_bm),
        .mbist_men     (mbist_men),
        .mbist_wen     (mbist_wen),
        .mbist_ren     (mbist_ren),
        .mbist_en      (mbist_en),
        .mbist_sel     (mbist_sel),
        .mbist_dout    (mbist_dout),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .bist_bm       (bist_bm),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .fiber_bist_en (fiber_bist_en),
        .fiber_bist_sel(fiber_bist_sel),
        .table_bist_en (table_bist_en),
        .buffer_bist_en(buffer_bist_en),
        .fiber_dout    (fiber_mbist_dout),
        .table_dout    (table_dout),
        .buffer_dout   (buffer_dout)
    );

    // The top's own chains are stitched at scan insertion
    assign scan_out[3:0] = 4'd0;

    // Partitions, fiber n on ADC channel n

    fbg_fiber u_fiber0 (
        .clk         (clk),
        .rst_n       (fiber_rst_n[0]),
        .feed_valid  (feed_valid[0]),
        .feed_swap   (feed_swap[0]),
        .feed_sum    (feed_sum[0]),
        .feed_grating(feed_grating[0]),
        .feed_step   (feed_step[0]),
        .feed_first  (feed_first[0]),
        .feed_sat    (feed_sat[0]),
        .feed_invalid(feed_invalid[0]),
        .ctl_start   (ctl_start[0]),
        .ctl_count   (ctl_count[0]),
        .ctl_busy    (ctl_busy[0]),
        .ctl_ready   (ctl_ready[0]),
        .cfg_req     (cfg_req[0]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[0]),
        .res_req     (res_req[0]),
        .res_ack     (res_ack[0]),
        .res_data    (res_data[0]),
        .res_last    (res_last[0]),
        .mbist_addr  (bist_addr),
        .mbist_din   (bist_din),
        .mbist_bm    (bist_bm),
        .mbist_men   (bist_men),
        .mbist_wen   (bist_wen),
        .mbist_ren   (bist_ren),
        .mbist_en    (fiber_bist_en[0]),
        .mbist_sel   (fiber_bist_sel),
        .mbist_dout  (fiber_mbist_dout[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    fbg_fiber u_fiber1 (
        .clk         (clk),
        .rst_n       (fiber_rst_n[1]),
        .feed_valid  (feed_valid[1]),
        .feed_swap   (feed_swap[1]),
        .feed_sum    (feed_sum[1]),
        .feed_grating(feed_grating[1]),
        .feed_step   (feed_step[1]),
        .feed_first  (feed_first[1]),
        .feed_sat    (feed_sat[1]),
        .feed_invalid(feed_invalid[1]),
        .ctl_start   (ctl_start[1]),
        .ctl_count   (ctl_count[1]),
        .ctl_busy    (ctl_busy[1]),
        .ctl_ready   (ctl_ready[1]),
        .cfg_req     (cfg_req[1]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[1]),
        .res_req     (res_req[1]),
        .res_ack     (res_ack[1]),
        .res_data    (res_data[1]),
        .res_last    (res_last[1]),
        .mbist_addr  (bist_addr),
        .mbist_din   (bist_din),
        .mbist_bm    (bist_bm),
        .mbist_men   (bist_men),
        .mbist_wen   (bist_wen),
        .mbist_ren   (bist_ren),
        .mbist_en    (fiber_bist_en[1]),
        .mbist_sel   (fiber_bist_sel),
        .mbist_dout  (fiber_mbist_dout[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    fbg_fiber u_fiber2 (
        .clk         (clk),
        .rst_n       (fiber_rst_n[2]),
        .feed_valid  (feed_valid[2]),
        .feed_swap   (feed_swap[2]),
        .feed_sum    (feed_sum[2]),
        .feed_grating(feed_grating[2]),
        .feed_step   (feed_step[2]),
        .feed_first  (feed_first[2]),
        .feed_sat    (feed_sat[2]),
        .feed_invalid(feed_invalid[2]),
        .ctl_start   (ctl_start[2]),
        .ctl_count   (ctl_count[2]),
        .ctl_busy    (ctl_busy[2]),
        .ctl_ready   (ctl_ready[2]),
        .cfg_req     (cfg_req[2]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[2]),
        .res_req     (res_req[2]),
        .res_ack     (res_ack[2]),
        .res_data    (res_data[2]),
        .res_last    (res_last[2]),
        .mbist_addr  (bist_addr),
        .mbist_din   (bist_din),
        .mbist_bm    (bist_bm),
        .mbist_men   (bist_men),
        .mbist_wen   (bist_wen),
        .mbist_ren   (bist_ren),
        .mbist_en    (fiber_bist_en[2]),
        .mbist_sel   (fiber_bist_sel),
        .mbist_dout  (fiber_mbist_dout[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    fbg_fiber u_fiber3 (
        .clk         (clk),
        .rst_n       (fiber_rst_n[3]),
        .feed_valid  (feed_valid[3]),
        .feed_swap   (feed_swap[3]),
        .feed_sum    (feed_sum[3]),
        .feed_grating(feed_grating[3]),
        .feed_step   (feed_step[3]),
        .feed_first  (feed_first[3]),
        .feed_sat    (feed_sat[3]),
        .feed_invalid(feed_invalid[3]),
        .ctl_start   (ctl_start[3]),
        .ctl_count   (ctl_count[3]),
        .ctl_busy    (ctl_busy[3]),
        .ctl_ready   (ctl_ready[3]),
        .cfg_req     (cfg_req[3]),
        .cfg_we      (cfg_we),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[3]),
        .res_req     (res_req[3]),
        .res_ack     (res_ack[3]),
        .res_data    (res_data[3]),
        .res_last    (res_last[3]),
        .mbist_addr  (bist_addr),
        .mbist_din   (bist_din),
        .mbist_bm    (bist_bm),
        .mbist_men   (bist_men),
        .mbist_wen   (bist_wen),
        .mbist_ren   (bist_ren),
        .mbist_en    (fiber_bist_en[3]),
        .mbist_sel   (fiber_bist_sel),
        .mbist_dout  (fiber_mbist_dout[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16])
    );

endmodule
