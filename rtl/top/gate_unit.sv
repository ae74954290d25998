// Gate unit of one channel

module gate_unit (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [1:0][12:0]  sample,
    input  logic [6:0]        width,
    input  logic [2:0]        scale,
    input  logic [7:0]        count_last,

    input  logic              sweep_start,
    input  logic              pulse_next,
    input  logic              pulse_next_end,
    input  logic [5:0]        pulse_next_step,
    input  logic              pulse_next_first,
    input  logic              pulse_next_sweep,

    input  logic              word_valid,
    input  logic              word_start,
    input  logic [1:0]        word_index,
    input  logic [3:0]        word_epoch,
    input  logic [47:0]       word_data,
    output logic [1:0]        fifo_count,
    output logic [3:0]        expect_epoch,

    output logic              feed_valid,
    output logic              feed_swap,
    output logic [12:0]       feed_sum,
    output logic [7:0]        feed_grating,
    output logic [5:0]        feed_step,
    output logic              feed_first,
    output logic              feed_sat,
    output logic              feed_invalid,
    output logic              ctl_start,
    output logic [7:0]        ctl_count,

    output logic              sat_event,
    output logic              fault_event
);

    // Start words of the table and the prefetch queue of the later words
    logic [2:0][47:0] start_word;
    logic [2:0][47:0] queue_word;
    logic [2:0][3:0]  queue_epoch;
    logic [1:0]       queue_head;
    logic [1:0]       queue_tail;

    // Gate state
    logic               active;
    logic [11:0]        cycle;
    logic               open_q;
    logic signed [18:0] acc_q;
    logic [6:0]         remain_q;
    logic [7:0]         open_grating;
    logic [7:0]         next_grating;
    logic               all_opened;
    logic [5:0]         step_q;
    logic               first_q;
    logic               marker_due;
    logic               invalid_any;
    logic [7:0]         invalid_lowest;

    // Gate sum register
    logic               sum_valid;
    logic               sum_swap;
    logic signed [18:0] sum_value;
    logic [7:0]         sum_grating;
    logic [5:0]         sum_step;
    logic               sum_first;
    logic               sum_invalid;

    // Take gratings 0 to 11 from the start words, which are loaded once a
    // sweep, and the later ones from the head of the queue. The twelve gates
    // of the start words last long enough for the reader to refill every
    // queue that the pulse before left full of unused words.
    logic        from_start;
    logic        head_valid;
    logic [47:0] head_word;
    logic [3:0]  head_epoch;
    logic [47:0] start_pick;
    logic [47:0] offset_word;
    logic [11:0] start_offset;
    assign from_start   = next_grating < 8'd12;
    assign head_valid   = fifo_count != 2'd0;
    assign head_word    = queue_word[queue_head];
    assign head_epoch   = queue_epoch[queue_head];
    assign offset_word  = from_start ? start_pick : head_word;
    assign start_offset = offset_word[12*next_grating[1:0] +: 12];

    always_comb begin
        case (next_grating[3:2])
            2'd0:    start_pick = start_word[0];
            2'd1:    start_pick = start_word[1];
            default: start_pick = start_word[2];
        endcase
    end

    // Decide whether the next gate can open in this cycle
    logic wants;
    logic offset_ready;
    assign wants        = active && !all_opened;
    assign offset_ready = wants && (from_start || (head_valid && head_epoch == expect_epoch));

    // Sample positions of this cycle
    logic [12:0] position_even;
    logic [12:0] position_odd;
    logic [12:0] start_wide;
    assign position_even = {cycle, 1'b0};
    assign position_odd  = {cycle, 1'b1};
    assign start_wide    = {1'b0, start_offset};

    // Extend the samples
    logic signed [18:0] sample_even;
    logic signed [18:0] sample_odd;
    assign sample_even = 19'(signed'(sample[0]));
    assign sample_odd  = 19'(signed'(sample[1]));

    // Run the even sample, then the odd sample, through the gate
    logic               open_even;
    logic               close_even;
    logic               busy_even;
    logic signed [18:0] acc_even;
    logic [6:0]         remain_even;
    logic               open_odd;
    logic               close_odd;
    logic               busy_odd;
    logic signed [18:0] acc_odd;
    logic [6:0]         remain_odd;
    logic               block_odd;
    always_comb begin
        open_even   = 1'b0;
        close_even  = 1'b0;
        acc_even    = '0;
        remain_even = '0;
        if (open_q) begin
            acc_even    = acc_q + sample_even;
            remain_even = remain_q - 7'd1;
            close_even  = remain_q == 7'd1;
        end else if (offset_ready && start_wide <= position_even) begin
            open_even   = 1'b1;
            acc_even    = sample_even;
            remain_even = width - 7'd1;
        end
        busy_even = (open_q && !close_even) || open_even;

        // Keep a gate from opening on the last sample of a pulse behind one
        // that closed on the sample before, because both would need the
        // feed in the same cycle. The late gate then counts as not opened.
        block_odd = pulse_next && close_even;

        open_odd   = 1'b0;
        close_odd  = 1'b0;
        acc_odd    = acc_even;
        remain_odd = remain_even;
        if (busy_even) begin
            acc_odd    = acc_even + sample_odd;
            remain_odd = remain_even - 7'd1;
            close_odd  = remain_even == 7'd1;
        end else if (offset_ready && !block_odd && start_wide <= position_odd) begin
            open_odd   = 1'b1;
            acc_odd    = sample_odd;
            remain_odd = width - 7'd1;
        end
        busy_odd = (busy_even && !close_odd) || open_odd;
    end

    // Collect what happened to the gates in this cycle
    logic       opened;
    logic       opened_late;
    logic       closed;
    logic [7:0] closed_grating;
    logic       forced;
    logic [7:0] forced_grating;
    logic       last_grating;
    logic       all_opened_next;
    logic [7:0] next_grating_next;
    logic       unopened;
    logic       fault;
    logic [7:0] fault_grating;
    assign opened         = open_even || open_odd;
    assign opened_late    = open_even ? (start_wide < position_even) : (start_wide < position_odd);
    assign closed         = close_even || close_odd;
    assign closed_grating = (close_even || open_q) ? open_grating : next_grating;
    assign forced         = active && pulse_next && busy_odd;
    assign forced_grating = opened ? next_grating : open_grating;
    assign last_grating   = next_grating == count_last;
    assign all_opened_next   = all_opened || (opened && last_grating);
    assign next_grating_next = (opened && !last_grating) ? next_grating + 8'd1 : next_grating;
    assign unopened       = active && pulse_next && !all_opened_next;
    assign fault          = (opened && opened_late) || forced || unopened;
    always_comb begin
        if (opened && opened_late)
            fault_grating = next_grating;
        else if (forced)
            fault_grating = forced_grating;
        else
            fault_grating = next_grating_next;
    end

    // Pop a used word, or at a trigger every word of the pulse before, which
    // is left over when some of its gates never opened
    logic       pulse_change;
    logic [3:0] epoch_next;
    logic [1:0] stale_count;
    logic [1:0] drop_count;
    logic       word_stale;
    logic       push;
    assign pulse_change = active && pulse_next && !sweep_start;
    assign epoch_next   = (pulse_change && !pulse_next_end) ? expect_epoch + 4'd1 : expect_epoch;

    always_comb begin
        logic [2:0] index;
        stale_count = '0;
        for (int k = 0; k < 3; k++) begin
            index = {1'b0, queue_head} + 3'(k);
            if (index >= 3'd3)
                index = index - 3'd3;
            if (2'(k) < fifo_count && queue_epoch[index[1:0]] == expect_epoch)
                stale_count = stale_count + 2'd1;
        end
    end

    assign word_stale = (word_epoch - epoch_next) >= 4'd8;
    assign push       = word_valid && !word_start && !word_stale;

    always_comb begin
        if (pulse_change)
            drop_count = stale_count;
        else
            drop_count = 2'(opened && !from_start && (next_grating[1:0] == 2'd3 || last_grating));
    end

    // Gate the word storage
    // The gate stays open in reset: a reset that is low from the start has
    // no falling edge, and these flops then clear on a clock edge instead.
    logic queue_clk;
    clk_gate u_queue_gate (
        .clk        (clk),
        .enable     (word_valid || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (queue_clk)
    );

    // Store fetched words
    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_word  <= '0;
            queue_word  <= '0;
            queue_epoch <= '0;
        end else if (word_valid && word_start) begin
            start_word[word_index] <= word_data;
        end else if (push) begin
            queue_word[queue_tail]  <= word_data;
            queue_epoch[queue_tail] <= word_epoch;
        end
    end

    // Move the queue pointers
    logic [2:0] head_sum;
    assign head_sum = {1'b0, queue_head} + {1'b0, drop_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            fifo_count <= '0;
        end else if (sweep_start) begin
            queue_head <= '0;
            queue_tail <= '0;
            fifo_count <= '0;
        end else begin
            if (push)
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            queue_head <= (head_sum >= 3'd3) ? 2'(head_sum - 3'd3) : head_sum[1:0];
            fifo_count <= fifo_count - drop_count + 2'(push);
        end
    end

    // Advance the gate state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            cycle         <= '0;
            open_q        <= 1'b0;
            acc_q         <= '0;
            remain_q      <= '0;
            open_grating  <= '0;
            next_grating  <= '0;
            all_opened    <= 1'b0;
            step_q        <= '0;
            first_q       <= 1'b0;
            expect_epoch  <= '0;
            marker_due    <= 1'b0;
        end else begin
            marker_due <= pulse_next && pulse_next_end;

            open_q   <= busy_odd;
            acc_q    <= acc_odd;
            remain_q <= remain_odd;
            if (opened)
                open_grating <= next_grating;
            next_grating <= next_grating_next;
            all_opened   <= all_opened_next;
            if (active && cycle != 12'd2048)
                cycle <= cycle + 12'd1;

            if (sweep_start) begin
                active       <= 1'b0;
                open_q       <= 1'b0;
                expect_epoch <= '0;
            end else if (pulse_next) begin
                open_q       <= 1'b0;
                cycle        <= '0;
                next_grating <= '0;
                all_opened   <= 1'b0;
                step_q       <= pulse_next_step;
                first_q      <= pulse_next_first;
                active       <= !pulse_next_end;
                expect_epoch <= epoch_next;
            end
        end
    end

    // Keep the lowest faulty grating of the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            invalid_any    <= 1'b0;
            invalid_lowest <= '0;
            fault_event    <= 1'b0;
        end else begin
            fault_event <= fault;
            if (sweep_start) begin
                invalid_any    <= 1'b0;
                invalid_lowest <= '0;
            end else if (fault && (!invalid_any || fault_grating < invalid_lowest)) begin
                invalid_any    <= 1'b1;
                invalid_lowest <= fault_grating;
            end
        end
    end

    // Register the gated sum, or the marker behind the last one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid   <= 1'b0;
            sum_swap    <= 1'b0;
            sum_value   <= '0;
            sum_grating <= '0;
            sum_step    <= '0;
            sum_first   <= 1'b0;
            sum_invalid <= 1'b0;
        end else begin
            sum_valid   <= closed || forced || marker_due;
            sum_swap    <= marker_due;
            sum_value   <= closed ? (close_even ? acc_even : acc_odd) : acc_odd;
            sum_grating <= marker_due ? invalid_lowest : (closed ? closed_grating : forced_grating);
            sum_step    <= step_q;
            sum_first   <= first_q && !marker_due;
            sum_invalid <= marker_due && invalid_any;
        end
    end

    // Scale and saturate
    logic signed [18:0] scaled;
    logic               clamp_high;
    logic               clamp_low;
    assign scaled     = sum_value >>> scale;
    assign clamp_high = scaled > 19'sd4095;
    assign clamp_low  = scaled < -19'sd4096;

    // Launch the feed and the sweep start towards the partition
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_valid   <= 1'b0;
            feed_swap    <= 1'b0;
            feed_sum     <= '0;
            feed_grating <= '0;
            feed_step    <= '0;
            feed_first   <= 1'b0;
            feed_sat     <= 1'b0;
            feed_invalid <= 1'b0;
            sat_event    <= 1'b0;
            ctl_start    <= 1'b0;
            ctl_count    <= '0;
        end else begin
            feed_valid   <= sum_valid;
            feed_swap    <= sum_swap;
            feed_grating <= sum_grating;
            feed_step    <= sum_step;
            feed_first   <= sum_first;
            feed_invalid <= sum_invalid;
            if (sum_swap)
                feed_sum <= '0;
            else if (clamp_high)
                feed_sum <= 13'h0fff;
            else if (clamp_low)
                feed_sum <= 13'h1000;
            else
                feed_sum <= scaled[12:0];
            feed_sat  <= sum_valid && !sum_swap && (clamp_high || clamp_low);
            sat_event <= sum_valid && !sum_swap && (clamp_high || clamp_low);

            ctl_start <= pulse_next_sweep;
            if (pulse_next_sweep)
                ctl_count <= count_last;
        end
    end

endmodule
