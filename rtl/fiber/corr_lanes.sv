// MAC lanes and template windows

module corr_lanes #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   issue_valid,
    input  logic                   issue_buf,
    input  logic [7:0]             issue_grating,
    input  logic [3:0]             issue_pass,
    input  logic [5:0]             issue_index,
    input  logic                   issue_last_pass,

    output logic                   corr_rd_valid,
    output logic                   corr_rd_buf,
    output logic [10:0]            corr_rd_addr,
    output logic                   clear_valid,
    output logic                   clear_buf,
    output logic [10:0]            clear_addr,
    input  logic [3:0][63:0]       dout_q,

    output logic                   tmpl_sel,
    output logic [6:0]             tmpl_addr,
    input  logic [15:0]            tmpl_data,
    input  logic [LANES-1:0][15:0] head,

    output logic                   out_valid,
    output logic [37:0]            out_value,
    output logic [4:0]             out_lag,
    output logic                   out_buf,
    output logic [7:0]             out_grating
);

    localparam int GROUPS = (LANES + 3) / 4;
    localparam int STAGES = 6;

    // Stage 1 reads the SRAMs, stage 2 clears them on the last pass, stage 3
    // loads the word register, stage 5 multiplies (the broadcast stage) and
    // stage 6 accumulates
    logic [STAGES:1]       valid;
    logic [STAGES:1]       buffer;
    logic [STAGES:1][7:0]  grating;
    logic [STAGES:1][3:0]  pass;
    logic [STAGES:1][5:0]  index;
    logic [STAGES:1]       last_pass;

    logic [127:0]                word;
    logic [GROUPS-1:0][15:0]     point;
    logic [LANES-1:0][15:0]      window;
    logic [LANES-1:0][15:0]      next_window;
    logic [LANES-1:0][23:0]      product_low;
    logic [LANES-1:0][23:0]      product_high;
    logic [LANES-1:0][37:0]      acc;
    logic [LANES-1:0][37:0]      base;
    logic [LANES-1:0][37:0]      total;
    logic [LANES-1:0][37:0]      unload;

    logic [3:0]  unload_count;
    logic [5:0]  unload_lag;
    logic        unload_buf;
    logic [7:0]  unload_grating;

    logic        pass_end;

    // Delay the issue beat down the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid     <= '0;
            buffer    <= '0;
            grating   <= '0;
            pass      <= '0;
            index     <= '0;
            last_pass <= '0;
        end else begin
            valid[1]     <= issue_valid;
            buffer[1]    <= issue_buf;
            grating[1]   <= issue_grating;
            pass[1]      <= issue_pass;
            index[1]     <= issue_index;
            last_pass[1] <= issue_last_pass;
            for (int s = 2; s <= STAGES; s++) begin
                valid[s]     <= valid[s-1];
                buffer[s]    <= buffer[s-1];
                grating[s]   <= grating[s-1];
                pass[s]      <= pass[s-1];
                index[s]     <= index[s-1];
                last_pass[s] <= last_pass[s-1];
            end
        end
    end

    // Read eight points, the same word in both banks, every eight cycles
    assign corr_rd_valid = valid[1] && (index[1][2:0] == 3'd0);
    assign corr_rd_buf   = buffer[1];
    assign corr_rd_addr  = {grating[1], index[1][5:3]};

    // Clear the word in the cycle after its read on the grating's last pass.
    // The macro holds its read data through a write without a read, and the
    // buffer's next read comes 8 cycles after the last one at the earliest.
    assign clear_valid = valid[2] && last_pass[2] && (index[2][2:0] == 3'd0);
    assign clear_buf   = buffer[2];
    assign clear_addr  = {grating[2], index[2][5:3]};

    // Load the word with steps 0 to 3 of the group low, then shift a point a cycle
    always_ff @(posedge clk) begin
        if (valid[3] && (index[3][2:0] == 3'd0)) begin
            word[63:0]   <= dout_q[{buffer[3], grating[3][0]}];
            word[127:64] <= dout_q[{buffer[3], !grating[3][0]}];
        end else begin
            word <= {16'd0, word[127:16]};
        end
    end

    // Register the broadcast point once per group of four lanes
    always_ff @(posedge clk) begin
        for (int q = 0; q < GROUPS; q++)
            point[q] <= word[15:0];
    end

    // Address the template entry that enters the window next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_sel  <= 1'b0;
            tmpl_addr <= '0;
        end else begin
            tmpl_sel  <= valid[4];
            tmpl_addr <= 7'(pass[4] * LANES + LANES + index[4]);
        end
    end

    // Shift the window, and load the next pass's first window at the end of
    // a pass. The window at index LANES already holds the next pass's first
    // window, so it is copied there and the template port stays free.
    always_ff @(posedge clk) begin
        if (!valid[5]) begin
            window <= head;
        end else if (index[5] == 6'd63) begin
            if (last_pass[5])
                window <= head;
            else
                window <= next_window;
        end else begin
            for (int j = 0; j < LANES - 1; j++)
                window[j] <= window[j+1];
            window[LANES-1] <= tmpl_data;
        end
    end

    always_ff @(posedge clk) begin
        if (valid[5] && (index[5] == 6'(LANES)))
            next_window <= window;
    end

    // Multiply by each template byte. A full 16 x 16 product is too deep for
    // one cycle at the slow corner, so its two halves are added into the
    // accumulator in the next stage.
    for (genvar j = 0; j < LANES; j++) begin : g_lane
        always_ff @(posedge clk) begin
            product_low[j]  <= signed'(point[j/4]) * signed'({1'b0, window[j][7:0]});
            product_high[j] <= signed'(point[j/4]) * signed'(window[j][15:8]);
        end

        assign base[j]  = (index[6] == 6'd0) ? 38'd0 : acc[j];
        assign total[j] = base[j] + {{6{product_high[j][23]}}, product_high[j], 8'd0} + {{14{product_low[j][23]}}, product_low[j]};
    end

    always_ff @(posedge clk) begin
        if (valid[6])
            acc <= total;
    end

    // Unload the finished lags and hand them on one a cycle in lag order
    assign pass_end = valid[6] && (index[6] == 6'd63);

    always_ff @(posedge clk) begin
        if (pass_end)
            unload <= total;
        else
            unload <= {38'd0, unload[LANES-1:1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unload_count   <= '0;
            unload_lag     <= '0;
            unload_buf     <= 1'b0;
            unload_grating <= '0;
        end else if (pass_end) begin
            unload_count   <= 4'(LANES);
            unload_lag     <= 6'(pass[6] * LANES);
            unload_buf     <= buffer[6];
            unload_grating <= grating[6];
        end else if (unload_count != '0) begin
            unload_count <= unload_count - 4'd1;
            unload_lag   <= unload_lag + 6'd1;
        end
    end

    // Drop the lags of 32 and above that the last pass leaves over
    assign out_valid   = (unload_count != '0) && (unload_lag < 6'd32);
    assign out_value   = unload[0];
    assign out_lag     = unload_lag[4:0];
    assign out_buf     = unload_buf;
    assign out_grating = unload_grating;

endmodule
