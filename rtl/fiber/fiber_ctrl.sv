// Sweep, buffer and correlation control

module fiber_ctrl #(
    parameter int LANES = 8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       start,
    input  logic [7:0] start_count,
    input  logic       beat_valid,
    input  logic       beat_swap,
    input  logic [7:0] beat_grating,
    input  logic       beat_sat,
    input  logic       beat_invalid,
    input  logic       acq_buf,
    input  logic       marker,
    input  logic [1:0] drained,
    input  logic       cleared,

    output logic       issue_valid,
    output logic       issue_buf,
    output logic [7:0] issue_grating,
    output logic [3:0] issue_pass,
    output logic [5:0] issue_index,
    output logic       issue_last_pass,

    input  logic       query_buf,
    input  logic [7:0] query_grating,
    output logic       flag_sat,
    output logic       flag_invalid,
    output logic       flag_last,
    input  logic       loaded,
    input  logic       pending,

    output logic       busy,
    output logic       ctl_busy,
    output logic       ctl_ready
);

    localparam int PASSES = (32 + LANES - 1) / LANES;

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] WAIT = 2'd1;
    localparam logic [1:0] CORR = 2'd2;

    logic [1:0] state [2];
    logic [7:0] count [2];
    logic [8:0] first_invalid [2];
    logic       in_sweep;
    logic       next_corr;
    logic       issuing;
    logic [1:0] in_flight;
    logic       grating_start;
    logic       buffer_end;
    logic       busy_next;

    logic       sat_set;
    logic       sat_buf;
    logic [7:0] sat_grating;
    logic       flags_enable;
    logic       flags_clk;
    logic [255:0] sat_flag [2];

    // Track the sweep in acquisition and its buffer's count and invalid grating
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_sweep         <= 1'b0;
            count[0]         <= '0;
            count[1]         <= '0;
            first_invalid[0] <= 9'd256;
            first_invalid[1] <= 9'd256;
        end else begin
            if (start) begin
                in_sweep               <= 1'b1;
                count[acq_buf]         <= start_count;
                first_invalid[acq_buf] <= 9'd256;
            end
            if (marker) begin
                in_sweep <= 1'b0;
                if (beat_invalid)
                    first_invalid[acq_buf] <= {1'b0, beat_grating};
            end
        end
    end

    // Start a grating only while fewer than two are on their way to the
    // result register, so the peak search and the divider can each hold one
    // while a result waits to be taken
    assign grating_start = (issue_index == 6'd0) && (issue_pass == 4'd0);
    assign issue_valid   = issuing && (!grating_start || (in_flight < 2'd2));
    assign issue_last_pass = (issue_pass == 4'(PASSES - 1));
    assign buffer_end    = issue_valid && (issue_index == 6'd63) && issue_last_pass && (issue_grating == count[issue_buf]);

    // Step through gratings, passes and points of the buffer in correlation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing       <= 1'b0;
            issue_buf     <= 1'b0;
            issue_grating <= '0;
            issue_pass    <= '0;
            issue_index   <= '0;
            next_corr     <= 1'b0;
        end else if (!issuing) begin
            if ((state[next_corr] == WAIT) && drained[next_corr]) begin
                issuing       <= 1'b1;
                issue_buf     <= next_corr;
                issue_grating <= '0;
                issue_pass    <= '0;
                issue_index   <= '0;
                next_corr     <= !next_corr;
            end
        end else if (issue_valid) begin
            issue_index <= issue_index + 6'd1;
            if (issue_index == 6'd63) begin
                if (issue_last_pass) begin
                    issue_pass    <= '0;
                    issue_grating <= issue_grating + 8'd1;
                    if (buffer_end)
                        issuing <= 1'b0;
                end else begin
                    issue_pass <= issue_pass + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_flight <= '0;
        else
            in_flight <= in_flight + 2'(issue_valid && grating_start) - 2'(loaded);
    end

    // Move each buffer from acquisition to correlation and free it once the
    // result of its last grating is formed, because that result still reads
    // the buffer's flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state[0] <= FREE;
            state[1] <= FREE;
        end else begin
            if (marker)
                state[acq_buf] <= WAIT;
            if (!issuing && (state[next_corr] == WAIT) && drained[next_corr])
                state[next_corr] <= CORR;
            if (loaded && flag_last)
                state[query_buf] <= FREE;
        end
    end

    // Register saturation as it arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_set     <= 1'b0;
            sat_buf     <= 1'b0;
            sat_grating <= '0;
        end else begin
            sat_set     <= beat_valid && !beat_swap && beat_sat;
            sat_buf     <= acq_buf;
            sat_grating <= beat_grating;
        end
    end

    // Clock the saturated flags only when one is set or a sweep clears them
    assign flags_enable = sat_set || start;

    clk_gate u_gate (
        .clk        (clk),
        .enable     (flags_enable),
        .test_enable(scan_en),
        .gated_clk  (flags_clk)
    );

    for (genvar b = 0; b < 2; b++) begin : g_flags
        always_ff @(posedge flags_clk or negedge rst_n) begin
            if (!rst_n) begin
                sat_flag[b] <= '0;
            end else if (start && (acq_buf == 1'(b))) begin
                sat_flag[b] <= '0;
            end else if (sat_set && (sat_buf == 1'(b))) begin
                sat_flag[b][sat_grating] <= 1'b1;
            end
        end
    end

    // Read the flags of the grating whose result is formed
    assign flag_sat     = sat_flag[query_buf][query_grating];
    assign flag_invalid = {1'b0, query_grating} >= first_invalid[query_buf];
    assign flag_last    = query_grating == count[query_buf];

    // Report busy and ready from registers, and hold ready low until the
    // spectrum memory is clear
    assign busy_next = (state[0] != FREE) || (state[1] != FREE) || pending;
    assign busy      = busy_next || ctl_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_busy  <= 1'b0;
            ctl_ready <= 1'b0;
        end else begin
            ctl_busy  <= busy_next;
            ctl_ready <= cleared && (state[in_sweep ? !acq_buf : acq_buf] == FREE);
        end
    end

endmodule
