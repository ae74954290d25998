// ADC input and dark subtraction

module adc_front (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic [95:0]                  adc_data,
    input  logic [3:0][11:0]             dark,
    output logic [3:0][1:0][12:0]        sample
);

    logic [95:0] adc_q;

    // Register the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            adc_q <= '0;
        else
            adc_q <= adc_data;
    end

    // Subtract the dark offset of each channel
    genvar c;
    genvar k;
    generate
        for (c = 0; c < 4; c++) begin : g_channel
            for (k = 0; k < 2; k++) begin : g_sample
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        sample[c][k] <= '0;
                    else
                        sample[c][k] <= {1'b0, adc_q[24*c+12*k +: 12]} - {1'b0, dark[c]};
                end
            end
        end
    endgenerate

endmodule
