// Parabolic interpolation divider

module interp_div (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        peak_valid,
    input  logic [37:0] peak_value,
    input  logic [4:0]  peak_lag,
    input  logic [37:0] peak_left,
    input  logic [37:0] peak_right,
    input  logic        peak_buf,
    input  logic [7:0]  peak_grating,
    output logic        peak_take,

    output logic        div_valid,
    output logic [11:0] div_frac,
    output logic [37:0] div_value,
    output logic [4:0]  div_lag,
    output logic        div_buf,
    output logic [7:0]  div_grating,
    input  logic        div_loaded
);

    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] SPREAD = 3'd1;
    localparam logic [2:0] SIGNS  = 3'd2;
    localparam logic [2:0] DIVIDE = 3'd3;
    localparam logic [2:0] ROUND  = 3'd4;
    localparam logic [2:0] DONE   = 3'd5;

    logic [2:0]  state;
    logic [5:0]  steps;

    logic [38:0] numer;
    logic [39:0] sides;
    logic [40:0] denom;
    logic        negative;
    logic        zero;

    logic [49:0] quotient;
    logic [40:0] remainder;
    logic [40:0] divisor;
    logic [41:0] shifted;
    logic        fits;
    logic        over_pos;
    logic        over_neg;

    assign peak_take = (state == IDLE) && peak_valid;

    // Shift in the next dividend bit and subtract where the divisor fits
    assign shifted = {remainder, quotient[49]};
    assign fits    = shifted >= {1'b0, divisor};

    // Clamp the quotient to the 12-bit fraction range
    assign over_pos = |quotient[49:11];
    assign over_neg = (|quotient[49:12]) || (quotient[11] && (|quotient[10:0]));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            steps       <= '0;
            numer       <= '0;
            sides       <= '0;
            denom       <= '0;
            negative    <= 1'b0;
            zero        <= 1'b0;
            quotient    <= '0;
            remainder   <= '0;
            divisor     <= '0;
            div_valid   <= 1'b0;
            div_frac    <= '0;
            div_value   <= '0;
            div_lag     <= '0;
            div_buf     <= 1'b0;
            div_grating <= '0;
        end else begin
            case (state)
                // Take the peak and form a = C[p-1] - C[p+1]
                IDLE: begin
                    if (peak_valid) begin
                        numer       <= {peak_left[37], peak_left} - {peak_right[37], peak_right};
                        sides       <= {{2{peak_left[37]}}, peak_left} + {{2{peak_right[37]}}, peak_right};
                        div_value   <= peak_value;
                        div_lag     <= peak_lag;
                        div_buf     <= peak_buf;
                        div_grating <= peak_grating;
                        state       <= SPREAD;
                    end
                end

                // Form b = 2 (C[p-1] - 2 C[p] + C[p+1])
                SPREAD: begin
                    denom <= {sides - {div_value[37], div_value, 1'b0}, 1'b0};
                    state <= SIGNS;
                end

                // Divide magnitudes and keep the sign apart
                SIGNS: begin
                    negative  <= numer[38] ^ denom[40];
                    zero      <= (denom == '0);
                    quotient  <= {(numer[38] ? -numer : numer), 11'd0};
                    divisor   <= denom[40] ? -denom : denom;
                    remainder <= '0;
                    steps     <= 6'd49;
                    state     <= DIVIDE;
                end

                DIVIDE: begin
                    remainder <= fits ? 41'(shifted - {1'b0, divisor}) : shifted[40:0];
                    quotient  <= {quotient[48:0], fits};
                    steps     <= steps - 6'd1;
                    if (steps == '0)
                        state <= ROUND;
                end

                // Truncate towards zero and clamp
                ROUND: begin
                    if (zero)
                        div_frac <= '0;
                    else if (negative)
                        div_frac <= over_neg ? 12'h800 : -quotient[11:0];
                    else
                        div_frac <= over_pos ? 12'h7ff : quotient[11:0];
                    div_valid <= 1'b1;
                    state     <= DONE;
                end

                // Hold the result in DONE until the result register takes it
                default: begin
                    if (div_loaded) begin
                        div_valid <= 1'b0;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
