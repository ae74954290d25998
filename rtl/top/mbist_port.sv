// Memory test port

module mbist_port (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [10:0]      mbist_addr,
    input  logic [63:0]      mbist_din,
    input  logic [63:0]      mbist_bm,
    input  logic             mbist_men,
    input  logic             mbist_wen,
    input  logic             mbist_ren,
    input  logic [17:0]      mbist_en,
    input  logic [4:0]       mbist_sel,
    output logic [63:0]      mbist_dout,

    output logic [10:0]      bist_addr,
    output logic [63:0]      bist_din,
    output logic [63:0]      bist_bm,
    output logic             bist_men,
    output logic             bist_wen,
    output logic             bist_ren,
    output logic [3:0][3:0]  fiber_bist_en,
    output logic [1:0]       fiber_bist_sel,
    output logic             table_bist_en,
    output logic             buffer_bist_en,

    input  logic [3:0][63:0] fiber_dout,
    input  logic [47:0]      table_dout,
    input  logic [63:0]      buffer_dout
);

    // Broadcast the strobes and buses; only buffers may sit on these nets
    assign bist_addr      = mbist_addr;
    assign bist_din       = mbist_din;
    assign bist_bm        = mbist_bm;
    assign bist_men       = mbist_men;
    assign bist_wen       = mbist_wen;
    assign bist_ren       = mbist_ren;
    assign fiber_bist_en  = mbist_en[15:0];
    assign fiber_bist_sel = mbist_sel[1:0];
    assign table_bist_en  = mbist_en[16];
    assign buffer_bist_en = mbist_en[17];

    // Register the select at the pins, so that the pin's budget and the
    // read-back multiplexer share no cycle
    logic [4:0] select_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_q <= '0;
        else
            select_q <= mbist_sel;
    end

    // Register each partition's read-back where it enters the band, cleared
    // unless selected. The partitions' words come from the far ends of the
    // spines, so the final stage is only an OR of registered words.
    logic [3:0][63:0] fiber_dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fiber_dout_q <= '0;
        end else begin
            for (int f = 0; f < 4; f++)
                fiber_dout_q[f] <= (select_q[4:2] == 3'(f)) ? fiber_dout[f] : 64'd0;
        end
    end

    // Delay the top's own SRAM words by three stages, the partitions' path
    // less this port's two, so that every SRAM shows a read at T+5
    logic [2:0][63:0] local_dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_dout_q <= '0;
        end else begin
            local_dout_q[0] <= (select_q == 5'd16) ? {16'd0, table_dout} :
                               (select_q == 5'd17) ? buffer_dout : 64'd0;
            local_dout_q[1] <= local_dout_q[0];
            local_dout_q[2] <= local_dout_q[1];
        end
    end

    // Register the selected read-back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mbist_dout <= '0;
        else
            mbist_dout <= fiber_dout_q[0] | fiber_dout_q[1] | fiber_dout_q[2] | fiber_dout_q[3] | local_dout_q[2];
    end

endmodule
