// FBG fiber partition

module fbg_fiber #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        feed_valid,
    input  logic        feed_swap,
    input  logic [12:0] feed_sum,
    input  logic [7:0]  feed_grating,
    input  logic [5:0]  feed_step,
    input  logic        feed_first,
    input  logic        feed_sat,
    input  logic        feed_invalid,
    input  logic        ctl_start,
    input  logic [7:0]  ctl_count,
    output logic        ctl_busy,
    output logic        ctl_ready,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [6:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    output logic [15:0] cfg_rdata,
    output logic        res_req,
    input  logic        res_ack,
    output logic [63:0] res_data,
    output logic        res_last,
    input  logic [10:0] mbist_addr,
    input  logic [63:0] mbist_din,
    input  logic [63:0] mbist_bm,
    input  logic        mbist_men,
    input  logic        mbist_wen,
    input  logic        mbist_ren,
    input  logic [3:0]  mbist_en,
    input  logic [1:0]  mbist_sel,
    output logic [63:0] mbist_dout,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // Input registers
    logic        beat_valid;
    logic        beat_swap;
    logic [12:0] beat_sum;
    logic [7:0]  beat_grating;
    logic [5:0]  beat_step;
    logic        beat_first;
    logic        beat_sat;
    logic        beat_invalid;
    logic        start;
    logic [7:0]  start_count;
    logic        request;
    logic        request_write;
    logic [6:0]  request_addr;
    logic [15:0] request_data;
    logic        ack;

    // Acquisition
    logic             acq_buf;
    logic             marker;
    logic [1:0]       drained;
    logic             acq_rd_valid;
    logic             acq_rd_buf;
    logic             acq_rd_bank;
    logic [10:0]      acq_rd_addr;
    logic [1:0]       wr_valid;
    logic [1:0]       wr_buf;
    logic [1:0][10:0] wr_addr;
    logic [1:0][1:0]  wr_field;
    logic [1:0][15:0] wr_data;
    logic [1:0]       wr_grant;
    logic [3:0][63:0] dout_q;
    logic             cleared;

    // Correlation
    logic                   issue_valid;
    logic                   issue_buf;
    logic [7:0]             issue_grating;
    logic [3:0]             issue_pass;
    logic [5:0]             issue_index;
    logic                   issue_last_pass;
    logic                   corr_rd_valid;
    logic                   corr_rd_buf;
    logic [10:0]            corr_rd_addr;
    logic                   clear_valid;
    logic                   clear_buf;
    logic [10:0]            clear_addr;
    logic                   tmpl_sel;
    logic [6:0]             tmpl_addr;
    logic [15:0]            tmpl_data;
    logic [LANES-1:0][15:0] head;
    logic                   busy;

    // Peak, divider and result
    logic        lag_valid;
    logic [37:0] lag_value;
    logic [4:0]  lag_index;
    logic        lag_buf;
    logic [7:0]  lag_grating;
    logic        peak_valid;
    logic [37:0] peak_value;
    logic [4:0]  peak_lag;
    logic [37:0] peak_left;
    logic [37:0] peak_right;
    logic        peak_buf;
    logic [7:0]  peak_grating;
    logic        peak_take;
    logic        div_valid;
    logic [11:0] div_frac;
    logic [37:0] div_value;
    logic [4:0]  div_lag;
    logic        div_buf;
    logic [7:0]  div_grating;
    logic        flag_sat;
    logic        flag_invalid;
    logic        flag_last;
    logic        loaded;
    logic        pending;

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    feed_in u_feed_in (
        .clk          (clk),
        .rst_n        (rst_n),
        .feed_valid   (feed_valid),
        .feed_swap    (feed_swap),
        .feed_sum     (feed_sum),
        .feed_grating (feed_grating),
        .feed_step    (feed_step),
        .feed_first   (feed_first),
        .feed_sat     (feed_sat),
        .feed_invalid (feed_invalid),
        .ctl_start    (ctl_start),
        .ctl_count    (ctl_count),
        .cfg_req      (cfg_req),
        .cfg_we       (cfg_we),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .res_ack      (res_ack),
        .beat_valid   (beat_valid),
        .beat_swap    (beat_swap),
        .beat_sum     (beat_sum),
        .beat_grating (beat_grating),
        .beat_step    (beat_step),
        .beat_first   (beat_first),
        .beat_sat     (beat_sat),
        .beat_invalid (beat_invalid),
        .start        (start),
        .start_count  (start_count),
        .request      (request),
        .request_write(request_write),
        .request_addr (request_addr),
        .request_data (request_data),
        .ack          (ack)
    );

    acc_engine u_acc_engine (
        .clk         (clk),
        .rst_n       (rst_n),
        .beat_valid  (beat_valid),
        .beat_swap   (beat_swap),
        .beat_sum    (beat_sum),
        .beat_grating(beat_grating),
        .beat_step   (beat_step),
        .beat_first  (beat_first),
        .acq_buf     (acq_buf),
        .marker      (marker),
        .drained     (drained),
        .rd_valid    (acq_rd_valid),
        .rd_buf      (acq_rd_buf),
        .rd_bank     (acq_rd_bank),
        .rd_addr     (acq_rd_addr),
        .wr_valid    (wr_valid),
        .wr_buf      (wr_buf),
        .wr_addr     (wr_addr),
        .wr_field    (wr_field),
        .wr_data     (wr_data),
        .wr_grant    (wr_grant),
        .dout_q      (dout_q)
    );

    spectrum_mem u_spectrum_mem (
        .clk          (clk),
        .rst_n        (rst_n),
        .acq_rd_valid (acq_rd_valid),
        .acq_rd_buf   (acq_rd_buf),
        .acq_rd_bank  (acq_rd_bank),
        .acq_rd_addr  (acq_rd_addr),
        .wr_valid     (wr_valid),
        .wr_buf       (wr_buf),
        .wr_addr      (wr_addr),
        .wr_field     (wr_field),
        .wr_data      (wr_data),
        .wr_grant     (wr_grant),
        .corr_rd_valid(corr_rd_valid),
        .corr_rd_buf  (corr_rd_buf),
        .corr_rd_addr (corr_rd_addr),
        .clear_valid  (clear_valid),
        .clear_buf    (clear_buf),
        .clear_addr   (clear_addr),
        .cleared      (cleared),
        .dout_q       (dout_q),
        .mbist_addr   (mbist_addr),
        .mbist_din    (mbist_din),
        .mbist_bm     (mbist_bm),
        .mbist_men    (mbist_men),
        .mbist_wen    (mbist_wen),
        .mbist_ren    (mbist_ren),
        .mbist_en     (mbist_en),
        .mbist_sel    (mbist_sel),
        .mbist_dout   (mbist_dout)
    );

    template_store #(
        .LANES(LANES)
    ) u_template_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .request      (request),
        .request_write(request_write),
        .request_addr (request_addr),
        .request_data (request_data),
        .busy         (busy),
        .cfg_rdata    (cfg_rdata),
        .lane_sel     (tmpl_sel),
        .lane_addr    (tmpl_addr),
        .lane_data    (tmpl_data),
        .head         (head)
    );

    corr_lanes #(
        .LANES(LANES)
    ) u_corr_lanes (
        .clk            (clk),
        .rst_n          (rst_n),
        .issue_valid    (issue_valid),
        .issue_buf      (issue_buf),
        .issue_grating  (issue_grating),
        .issue_pass     (issue_pass),
        .issue_index    (issue_index),
        .issue_last_pass(issue_last_pass),
        .corr_rd_valid  (corr_rd_valid),
        .corr_rd_buf    (corr_rd_buf),
        .corr_rd_addr   (corr_rd_addr),
        .clear_valid    (clear_valid),
        .clear_buf      (clear_buf),
        .clear_addr     (clear_addr),
        .dout_q         (dout_q),
        .tmpl_sel       (tmpl_sel),
        .tmpl_addr      (tmpl_addr),
        .tmpl_data      (tmpl_data),
        .head           (head),
        .out_valid      (lag_valid),
        .out_value      (lag_value),
        .out_lag        (lag_index),
        .out_buf        (lag_buf),
        .out_grating    (lag_grating)
    );

    peak_search u_peak_search (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (lag_valid),
        .in_value    (lag_value),
        .in_lag      (lag_index),
        .in_buf      (lag_buf),
        .in_grating  (lag_grating),
        .peak_valid  (peak_valid),
        .peak_value  (peak_value),
        .peak_lag    (peak_lag),
        .peak_left   (peak_left),
        .peak_right  (peak_right),
        .peak_buf    (peak_buf),
        .peak_grating(peak_grating),
        .peak_take   (peak_take)
    );

    interp_div u_interp_div (
        .clk         (clk),
        .rst_n       (rst_n),
        .peak_valid  (peak_valid),
        .peak_value  (peak_value),
        .peak_lag    (peak_lag),
        .peak_left   (peak_left),
        .peak_right  (peak_right),
        .peak_buf    (peak_buf),
        .peak_grating(peak_grating),
        .peak_take   (peak_take),
        .div_valid   (div_valid),
        .div_frac    (div_frac),
        .div_value   (div_value),
        .div_lag     (div_lag),
        .div_buf     (div_buf),
        .div_grating (div_grating),
        .div_loaded  (loaded)
    );

    fiber_ctrl #(
        .LANES(LANES)
    ) u_fiber_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (start),
        .start_count    (start_count),
        .beat_valid     (beat_valid),
        .beat_swap      (beat_swap),
        .beat_grating   (beat_grating),
        .beat_sat       (beat_sat),
        .beat_invalid   (beat_invalid),
        .acq_buf        (acq_buf),
        .marker         (marker),
        .drained        (drained),
        .cleared        (cleared),
        .issue_valid    (issue_valid),
        .issue_buf      (issue_buf),
        .issue_grating  (issue_grating),
        .issue_pass     (issue_pass),
        .issue_index    (issue_index),
        .issue_last_pass(issue_last_pass),
        .query_buf      (div_buf),
        .query_grating  (div_grating),
        .flag_sat       (flag_sat),
        .flag_invalid   (flag_invalid),
        .flag_last      (flag_last),
        .loaded         (loaded),
        .pending        (pending),
        .busy           (busy),
        .ctl_busy       (ctl_busy),
        .ctl_ready      (ctl_ready)
    );

    res_out u_res_out (
        .clk         (clk),
        .rst_n       (rst_n),
        .div_valid   (div_valid),
        .div_frac    (div_frac),
        .div_value   (div_value),
        .div_lag     (div_lag),
        .div_grating (div_grating),
        .flag_sat    (flag_sat),
        .flag_invalid(flag_invalid),
        .flag_last   (flag_last),
        .loaded      (loaded),
        .pending     (pending),
        .ack         (ack),
        .res_req     (res_req),
        .res_data    (res_data),
        .res_last    (res_last)
    );

endmodule
