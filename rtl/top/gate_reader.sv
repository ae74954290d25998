// Gate table reader

module gate_reader (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             prime,
    input  logic [3:0][7:0]  count_last,
    input  logic [3:0][1:0]  fifo_count,
    input  logic [3:0]       resync,
    input  logic [3:0][1:0]  resync_epoch,

    output logic [3:0]       word_valid,
    output logic [1:0]       word_epoch,
    output logic [47:0]      word_data,

    input  logic             table_req,
    input  logic             table_write,
    input  logic [9:0]       table_addr,
    input  logic [11:0]      table_wdata,
    output logic             table_done,
    output logic [11:0]      table_rdata,

    input  logic             bist_en,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [7:0]       bist_addr,
    input  logic [47:0]      bist_din,
    input  logic [47:0]      bist_bm,
    output logic [47:0]      sram_dout
);

    logic [1:0]      slot;
    logic [3:0][5:0] fetch_word;
    logic [3:0][1:0] fetch_epoch;
    logic            table_busy;

    // Memory command registers
    logic            mem_enable;
    logic            mem_write;
    logic            mem_read;
    logic [7:0]      mem_addr;
    logic [47:0]     mem_din;
    logic [47:0]     mem_bm;

    // Read pipeline: command cycle, then data cycle
    logic            issue_valid;
    logic [1:0]      issue_channel;
    logic [1:0]      issue_epoch;
    logic            issue_table;
    logic [1:0]      issue_field;
    logic            data_valid;
    logic [1:0]      data_channel;
    logic [1:0]      data_epoch;
    logic            data_table;
    logic [1:0]      data_field;

    // Count each channel's words in flight
    logic [3:0] in_flight;
    always_comb begin
        for (int c = 0; c < 4; c++)
            in_flight[c] = (issue_valid && issue_channel == 2'(c)) || (data_valid && data_channel == 2'(c));
    end

    // Serve the channel of this slot, else the register access
    logic need;
    logic table_issue;
    assign need        = !prime && ({1'b0, fifo_count[slot]} + {2'b00, in_flight[slot]} < 3'd3);
    assign table_issue = !need && table_req && !table_busy;

    // Run the slot counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= '0;
        else
            slot <= slot + 2'd1;
    end

    // Step the fetch pointers. A channel whose unit has moved to the next
    // pulse while its fetcher is still on the old one (gates left unopened)
    // restarts at word 0. The epoch counts pulses modulo 4, which covers
    // three queued words and one in flight.
    genvar ch;
    generate
        for (ch = 0; ch < 4; ch++) begin : g_fetch
            logic [5:0] last_word;
            assign last_word = count_last[ch][7:2];

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_word[ch]  <= '0;
                    fetch_epoch[ch] <= '0;
                end else if (prime) begin
                    fetch_word[ch]  <= '0;
                    fetch_epoch[ch] <= '0;
                end else if (resync[ch] && fetch_epoch[ch] == resync_epoch[ch] - 2'd1) begin
                    fetch_word[ch]  <= '0;
                    fetch_epoch[ch] <= resync_epoch[ch];
                end else if (need && slot == 2'(ch)) begin
                    if (fetch_word[ch] == last_word) begin
                        fetch_word[ch]  <= '0;
                        fetch_epoch[ch] <= fetch_epoch[ch] + 2'd1;
                    end else begin
                        fetch_word[ch] <= fetch_word[ch] + 6'd1;
                    end
                end
            end
        end
    endgenerate

    // Drive the memory from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= 1'b0;
            mem_write  <= 1'b0;
            mem_read   <= 1'b0;
            mem_addr   <= '0;
            mem_din    <= '0;
            mem_bm     <= '0;
        end else begin
            mem_enable <= need || table_issue;
            mem_write  <= table_issue && table_write;
            mem_read   <= need || (table_issue && !table_write);
            if (need) begin
                mem_addr <= {slot, fetch_word[slot]};
            end else if (table_issue) begin
                mem_addr <= {table_addr[9:8], table_addr[7:2]};
                mem_din  <= {4{table_wdata}};
                mem_bm   <= 48'hfff << (12 * table_addr[1:0]);
            end
        end
    end

    // Track reads through the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_channel <= '0;
            issue_epoch   <= '0;
            issue_table   <= 1'b0;
            issue_field   <= '0;
            data_valid    <= 1'b0;
            data_channel  <= '0;
            data_epoch    <= '0;
            data_table    <= 1'b0;
            data_field    <= '0;
            table_busy    <= 1'b0;
            table_done    <= 1'b0;
            table_rdata   <= '0;
        end else begin
            issue_valid   <= need;
            issue_channel <= slot;
            issue_epoch   <= fetch_epoch[slot];
            issue_table   <= table_issue;
            issue_field   <= table_addr[1:0];

            data_valid   <= issue_valid && !prime;
            data_channel <= issue_channel;
            data_epoch   <= issue_epoch;
            data_table   <= issue_table;
            data_field   <= issue_field;

            if (table_issue)
                table_busy <= 1'b1;
            else if (!table_req)
                table_busy <= 1'b0;

            table_done <= data_table;
            if (data_table)
                table_rdata <= sram_dout[12*data_field +: 12];
        end
    end

    // Hand fetched words to the gate units
    always_comb begin
        for (int c = 0; c < 4; c++)
            word_valid[c] = data_valid && !prime && data_channel == 2'(c);
    end
    assign word_epoch = data_epoch;
    assign word_data  = sram_dout;

    sram_256x48 u_table (
        .clk     (clk),
        .men     (mem_enable),
        .wen     (mem_write),
        .ren     (mem_read),
        .addr    (mem_addr),
        .din     (mem_din),
        .bm      (mem_bm),
        .dout    (sram_dout),
        .bist_en (bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_bm (bist_bm)
    );

endmodule
