// Partition input registers

module feed_in (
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
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [6:0]  cfg_addr,
    input  logic [15:0] cfg_wdata,
    input  logic        res_ack,

    output logic        beat_valid,
    output logic        beat_swap,
    output logic [12:0] beat_sum,
    output logic [7:0]  beat_grating,
    output logic [5:0]  beat_step,
    output logic        beat_first,
    output logic        beat_sat,
    output logic        beat_invalid,
    output logic        start,
    output logic [7:0]  start_count,
    output logic        request,
    output logic        request_write,
    output logic [6:0]  request_addr,
    output logic [15:0] request_data,
    output logic        ack
);

    // Capture the feed and control pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            beat_swap    <= 1'b0;
            beat_sum     <= '0;
            beat_grating <= '0;
            beat_step    <= '0;
            beat_first   <= 1'b0;
            beat_sat     <= 1'b0;
            beat_invalid <= 1'b0;
            start        <= 1'b0;
            start_count  <= '0;
            request      <= 1'b0;
            ack          <= 1'b0;
        end else begin
            beat_valid   <= feed_valid;
            beat_swap    <= feed_swap;
            beat_sum     <= feed_sum;
            beat_grating <= feed_grating;
            beat_step    <= feed_step;
            beat_first   <= feed_first;
            beat_sat     <= feed_sat;
            beat_invalid <= feed_invalid;
            start        <= ctl_start;
            start_count  <= ctl_count;
            request      <= cfg_req;
            ack          <= res_ack;
        end
    end

    // Hold the template request fields between requests. The template
    // registers take the data on a gated clock edge, and a held source keeps
    // that edge free of any same-edge change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write <= 1'b0;
            request_addr  <= '0;
            request_data  <= '0;
        end else if (cfg_req) begin
            request_write <= cfg_we;
            request_addr  <= cfg_addr;
            request_data  <= cfg_wdata;
        end
    end

endmodule
