// Spectrum memory, two buffers of two banks

module spectrum_mem (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             acq_rd_valid,
    input  logic             acq_rd_buf,
    input  logic             acq_rd_bank,
    input  logic [10:0]      acq_rd_addr,

    input  logic [1:0]       wr_valid,
    input  logic [1:0]       wr_buf,
    input  logic [1:0][10:0] wr_addr,
    input  logic [1:0][1:0]  wr_field,
    input  logic [1:0][15:0] wr_data,
    output logic [1:0]       wr_grant,

    input  logic             corr_rd_valid,
    input  logic             corr_rd_buf,
    input  logic [10:0]      corr_rd_addr,

    input  logic             clear_valid,
    input  logic             clear_buf,
    input  logic [10:0]      clear_addr,
    output logic             cleared,

    output logic [3:0][63:0] dout_q,

    input  logic [10:0]      mbist_addr,
    input  logic [63:0]      mbist_din,
    input  logic [63:0]      mbist_bm,
    input  logic             mbist_men,
    input  logic             mbist_wen,
    input  logic             mbist_ren,
    input  logic [3:0]       mbist_en,
    input  logic [1:0]       mbist_sel,
    output logic [63:0]      mbist_dout
);

    logic [3:0][63:0] dout;
    logic             bist_read_1;
    logic             bist_read_2;
    logic [1:0]       bist_sel_1;
    logic [1:0]       bist_sel_2;
    logic [11:0]      clear_count;
    logic             clearing;
    logic [10:0]      clear_word;

    // Clear all four SRAMs after reset, one word a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            clear_count <= '0;
        else if (clearing)
            clear_count <= clear_count + 12'd1;
    end

    assign clearing   = !clear_count[11];
    assign cleared    = clear_count[11];
    assign clear_word = clearing ? clear_count[10:0] : clear_addr;

    // Let a write-back through only where no read takes its SRAM
    for (genvar b = 0; b < 2; b++) begin : g_grant
        logic acq_busy;
        logic corr_busy;

        assign acq_busy    = acq_rd_valid && (acq_rd_bank == 1'(b)) && (acq_rd_buf == wr_buf[b]);
        assign corr_busy   = corr_rd_valid && (corr_rd_buf == wr_buf[b]);
        assign wr_grant[b] = wr_valid[b] && !acq_busy && !corr_busy;
    end

    // Drive each SRAM, b = 2 x buffer + bank
    for (genvar i = 0; i < 4; i++) begin : g_sram
        localparam logic BUF  = 1'(i / 2);
        localparam logic BANK = 1'(i % 2);

        logic        acq_hit;
        logic        corr_hit;
        logic        wr_hit;
        logic        clear_hit;
        logic        men;
        logic        wen;
        logic        ren;
        logic [10:0] addr;
        logic [63:0] din;
        logic [63:0] bm;

        assign acq_hit   = acq_rd_valid && (acq_rd_buf == BUF) && (acq_rd_bank == BANK);
        assign corr_hit  = corr_rd_valid && (corr_rd_buf == BUF);
        assign wr_hit    = wr_grant[BANK] && (wr_buf[BANK] == BUF);
        assign clear_hit = clearing || (clear_valid && (clear_buf == BUF));

        assign ren  = acq_hit || corr_hit;
        assign wen  = wr_hit || clear_hit;
        assign men  = ren || wen;
        assign addr = acq_hit ? acq_rd_addr : (corr_hit ? corr_rd_addr : (clear_hit ? clear_word : wr_addr[BANK]));
        assign din  = {4{clear_hit ? 16'd0 : wr_data[BANK]}};

        // Mask the write to the one 16-bit field, or to the whole word for a clear
        assign bm = clear_hit ? '1 : 64'(16'hffff) << (16 * wr_field[BANK]);

`ifndef SYNTHESIS
        // Check that a clear write never meets another access. The check
        // starts with the first reset, because the registers hold any value
        // at power-up and the clear then writes on every edge. A reset is
        // rst_n low on two edges in a row: at the top, the reset relay is a
        // register without reset, and at power-up it can pass one low edge
        // of the synchronizer's random state before its reset reaches it
        // (the top's gate-level run with random start values, seed 1: low at
        // the first edge, high at the next two, the clear meeting a read).
        logic was_low = 1'b0;
        logic reset_seen = 1'b0;

        always_ff @(posedge clk) begin
            was_low <= !rst_n;
            if (!rst_n && was_low)
                reset_seen <= 1'b1;
            if (reset_seen && rst_n && clear_hit)
                assert (!acq_hit && !corr_hit && !wr_hit)
                    else $error("spectrum SRAM %0d: clear write meets another access", i);
        end
`endif

        sram_2048x64 u_sram (
            .clk      (clk),
            .men      (men),
            .wen      (wen),
            .ren      (ren),
            .addr     (addr),
            .din      (din),
            .bm       (bm),
            .dout     (dout[i]),
            .bist_en  (mbist_en[i]),
            .bist_men (mbist_men),
            .bist_wen (mbist_wen),
            .bist_ren (mbist_ren),
            .bist_addr(mbist_addr),
            .bist_din (mbist_din),
            .bist_bm  (mbist_bm)
        );

        // Register the read data at the pins with no logic ahead, because the
        // clock-to-output of the macro leaves too little of the period
        always_ff @(posedge clk) begin
            dout_q[i] <= dout[i];
        end
    end

    // Follow a BIST read through the macro and the output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_read_1 <= 1'b0;
            bist_read_2 <= 1'b0;
            bist_sel_1  <= '0;
            bist_sel_2  <= '0;
        end else begin
            bist_read_1 <= mbist_men && mbist_ren;
            bist_read_2 <= bist_read_1;
            bist_sel_1  <= mbist_sel;
            bist_sel_2  <= bist_sel_1;
        end
    end

    // Register the read-back of the selected SRAM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mbist_dout <= '0;
        else if (bist_read_2)
            mbist_dout <= dout_q[bist_sel_2];
    end

endmodule
