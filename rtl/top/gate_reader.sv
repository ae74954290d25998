// Gate table reader

module gate_reader (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             prime,
    input  logic [15:0]      period,
    input  logic [3:0][7:0]  count_last,
    input  logic [3:0][1:0]  fifo_count,
    input  logic [3:0][3:0]  expect_epoch,

    output logic [3:0]       word_valid,
    output logic             word_start,
    output logic [1:0]       word_index,
    output logic [3:0]       word_epoch,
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

    logic [1:0]      turn;
    logic [3:0]      load_count;
    logic [3:0][5:0] fetch_word;
    logic [3:0][3:0] fetch_epoch;
    logic            table_busy;
    logic [15:0]     table_wait;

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
    logic            issue_start;
    logic [1:0]      issue_index;
    logic [3:0]      issue_epoch;
    logic            issue_table;
    logic [1:0]      issue_field;
    logic            data_valid;
    logic [1:0]      data_channel;
    logic            data_start;
    logic [1:0]      data_index;
    logic [3:0]      data_epoch;
    logic            data_table;
    logic [1:0]      data_field;

    // Count each channel's queued words in flight, leaving out words of a
    // pulse that its gate unit has already left, which it will drop
    logic [3:0] issue_behind;
    logic [3:0] data_behind;
    logic [3:0] in_flight_issue;
    logic [3:0] in_flight_data;
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            issue_behind[c]    = 4'(issue_epoch - expect_epoch[c]) >= 4'd8;
            data_behind[c]     = 4'(data_epoch - expect_epoch[c]) >= 4'd8;
            in_flight_issue[c] = issue_valid && !issue_start && !issue_behind[c] && issue_channel == 2'(c);
            in_flight_data[c]  = data_valid && !data_start && !data_behind[c] && data_channel == 2'(c);
        end
    end

    // Find the channels with room for another queued word. A channel of
    // twelve gratings or fewer lives on its start words alone.
    logic [3:0] need;
    always_comb begin
        for (int c = 0; c < 4; c++)
            need[c] = !prime && (count_last[c] >= 8'd12) &&
                      ({1'b0, fifo_count[c]} + {2'b00, in_flight_issue[c]} + {2'b00, in_flight_data[c]} < 3'd3);
    end

    // Pick a channel: the start words after the prime, then the needy
    // channels in turn. A register access takes a cycle that no channel
    // needs, or any cycle once it has waited a pulse period, which a legal
    // gate layout leaves to spare.
    logic       load_due;
    logic       table_forced;
    logic       table_issue;
    logic       fetch;
    logic       fetch_start;
    logic [1:0] fetch_channel;
    assign load_due     = load_count != 4'd12;
    assign table_forced = table_wait >= period;

    always_comb begin
        fetch         = 1'b0;
        fetch_start   = 1'b0;
        fetch_channel = '0;
        table_issue   = 1'b0;
        if (table_req && !table_busy && table_forced) begin
            table_issue = 1'b1;
        end else if (!prime && load_due) begin
            fetch         = 1'b1;
            fetch_start   = 1'b1;
            fetch_channel = load_count[1:0];
        end else if (need != 4'd0) begin
            fetch = 1'b1;
            for (int k = 3; k >= 0; k--)
                if (need[2'(turn + 2'(k))])
                    fetch_channel = turn + 2'(k);
        end else begin
            table_issue = table_req && !table_busy;
        end
    end

    // Rotate the turn past the channel served
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            turn <= '0;
        else if (fetch && !fetch_start)
            turn <= fetch_channel + 2'd1;
    end

    // Count the start words read since the prime, word 0 of every channel
    // first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_count <= 4'd12;
        else if (prime)
            load_count <= '0;
        else if (fetch && fetch_start)
            load_count <= load_count + 4'd1;
    end

    // Count the cycles that a register access waits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            table_wait <= '0;
        else if (table_req && !table_busy && !table_issue)
            table_wait <= (table_wait == 16'hffff) ? table_wait : table_wait + 16'd1;
        else
            table_wait <= '0;
    end

    // Step the fetch pointers over words 3 to last of each pulse. The epoch
    // counts pulses modulo 16. A channel whose gate unit has moved past the
    // fetcher's pulse (gates left unopened) reads word 3 of the unit's pulse
    // next, in the same cycle.
    logic [3:0][5:0] word_now;
    logic [3:0][3:0] epoch_now;

    genvar ch;
    generate
        for (ch = 0; ch < 4; ch++) begin : g_fetch
            logic [5:0] last_word;
            logic [3:0] lead;
            assign last_word     = count_last[ch][7:2];
            assign lead          = fetch_epoch[ch] - expect_epoch[ch];
            assign word_now[ch]  = lead[3] ? 6'd3 : fetch_word[ch];
            assign epoch_now[ch] = lead[3] ? expect_epoch[ch] : fetch_epoch[ch];

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fetch_word[ch]  <= 6'd3;
                    fetch_epoch[ch] <= '0;
                end else if (prime) begin
                    fetch_word[ch]  <= 6'd3;
                    fetch_epoch[ch] <= '0;
                end else if (fetch && !fetch_start && fetch_channel == 2'(ch)) begin
                    if (word_now[ch] >= last_word) begin
                        fetch_word[ch]  <= 6'd3;
                        fetch_epoch[ch] <= epoch_now[ch] + 4'd1;
                    end else begin
                        fetch_word[ch]  <= word_now[ch] + 6'd1;
                        fetch_epoch[ch] <= epoch_now[ch];
                    end
                end else begin
                    fetch_word[ch]  <= word_now[ch];
                    fetch_epoch[ch] <= epoch_now[ch];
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
            mem_enable <= fetch || table_issue;
            mem_write  <= table_issue && table_write;
            mem_read   <= fetch || (table_issue && !table_write);
            if (table_issue) begin
                mem_addr <= {table_addr[9:8], table_addr[7:2]};
                mem_din  <= {4{table_wdata}};
                mem_bm   <= 48'hfff << (12 * table_addr[1:0]);
            end else if (fetch) begin
                mem_addr <= {fetch_channel, fetch_start ? {4'd0, load_count[3:2]} : word_now[fetch_channel]};
            end
        end
    end

    // Track reads through the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid   <= 1'b0;
            issue_channel <= '0;
            issue_start   <= 1'b0;
            issue_index   <= '0;
            issue_epoch   <= '0;
            issue_table   <= 1'b0;
            issue_field   <= '0;
            data_valid    <= 1'b0;
            data_channel  <= '0;
            data_start    <= 1'b0;
            data_index    <= '0;
            data_epoch    <= '0;
            data_table    <= 1'b0;
            data_field    <= '0;
            table_busy    <= 1'b0;
            table_done    <= 1'b0;
            table_rdata   <= '0;
        end else begin
            issue_valid   <= fetch;
            issue_channel <= fetch_channel;
            issue_start   <= fetch_start;
            issue_index   <= load_count[3:2];
            issue_epoch   <= epoch_now[fetch_channel];
            issue_table   <= table_issue;
            issue_field   <= table_addr[1:0];

            data_valid   <= issue_valid && !prime;
            data_channel <= issue_channel;
            data_start   <= issue_start;
            data_index   <= issue_index;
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
    assign word_start = data_start;
    assign word_index = data_index;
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
