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

    // Register each partition's read-back where it enters the band, because
    // the partitions' words come from the far ends of the spines
    logic [3:0][63:0] fiber_dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fiber_dout_q <= '0;
        else
            fiber_dout_q <= fiber_dout;
    end

    // Register the select at the pins, so that the pin's budget and the
    // multiplexer share no cycle
    logic [4:0] select_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            select_q <= '0;
        else
            select_q <= mbist_sel;
    end

    // Register the selected read-back
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_dout <= '0;
        end else begin
            case (select_q)
                5'd16:   mbist_dout <= {16'd0, table_dout};
                5'd17:   mbist_dout <= buffer_dout;
                default: mbist_dout <= select_q[4] ? 64'd0 : fiber_dout_q[select_q[3:2]];
            endcase
        end
    end

endmodule
