// Result register and handshake

module res_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        div_valid,
    input  logic [11:0] div_frac,
    input  logic [37:0] div_value,
    input  logic [4:0]  div_lag,
    input  logic [7:0]  div_grating,
    input  logic        flag_sat,
    input  logic        flag_invalid,
    input  logic        flag_last,
    output logic        loaded,
    output logic        pending,

    input  logic        ack,
    output logic        res_req,
    output logic [63:0] res_data,
    output logic        res_last
);

    logic        clip_high;
    logic        clip_low;
    logic [31:0] peak;

    // Clamp the peak to 32 bits signed
    assign clip_high = !div_value[37] && (div_value[36:31] != 6'b000000);
    assign clip_low  = div_value[37] && (div_value[36:31] != 6'b111111);

    always_comb begin
        if (clip_high)
            peak = 32'h7fff_ffff;
        else if (clip_low)
            peak = 32'h8000_0000;
        else
            peak = div_value[31:0];
    end

    // Present a result only while none is pending
    assign pending = res_req != ack;
    assign loaded  = div_valid && !pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_req  <= 1'b0;
            res_data <= '0;
            res_last <= 1'b0;
        end else if (loaded) begin
            res_req  <= !res_req;
            res_data <= {peak, 2'b00, div_grating, div_lag, div_frac, flag_sat, flag_invalid, clip_high || clip_low, 2'b00};
            res_last <= flag_last;
        end
    end

endmodule
