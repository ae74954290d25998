// Correlation peak and neighbours

module peak_search (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [37:0] in_value,
    input  logic [4:0]  in_lag,
    input  logic        in_buf,
    input  logic [7:0]  in_grating,

    output logic        peak_valid,
    output logic [37:0] peak_value,
    output logic [4:0]  peak_lag,
    output logic [37:0] peak_left,
    output logic [37:0] peak_right,
    output logic        peak_buf,
    output logic [7:0]  peak_grating,
    input  logic        peak_take
);

    logic [37:0] previous;
    logic        right_open;
    logic        first;
    logic        higher;

    assign first  = (in_lag == 5'd0);
    assign higher = signed'(in_value) > signed'(peak_value);

    // Keep the first maximum and fill in its right neighbour from the next lag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_value <= '0;
            peak_lag   <= '0;
            peak_left  <= '0;
            peak_right <= '0;
            previous   <= '0;
            right_open <= 1'b0;
        end else if (in_valid) begin
            previous <= in_value;
            if (first || higher) begin
                peak_value <= in_value;
                peak_lag   <= in_lag;
                peak_left  <= first ? 38'd0 : previous;
                peak_right <= '0;
                right_open <= 1'b1;
            end else if (right_open) begin
                peak_right <= in_value;
                right_open <= 1'b0;
            end
        end
    end

    // Hold the finished grating until the divider takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid   <= 1'b0;
            peak_buf     <= 1'b0;
            peak_grating <= '0;
        end else if (in_valid && (in_lag == 5'd31)) begin
            peak_valid   <= 1'b1;
            peak_buf     <= in_buf;
            peak_grating <= in_grating;
        end else if (peak_take) begin
            peak_valid <= 1'b0;
        end
    end

endmodule
