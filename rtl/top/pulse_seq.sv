// Pulse and sweep sequencer

module pulse_seq (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            run,
    input  logic [2:0]      pulses,
    input  logic [15:0]     period,
    input  logic [3:0][7:0] count,
    input  logic [3:0]      ctl_ready,

    output logic            laser_trig,
    output logic            laser_step,
    output logic            laser_sweep,

    output logic            sweep_start,
    output logic [3:0][7:0] count_last,
    output logic [15:0]     period_last,
    output logic            pulse_next,
    output logic            pulse_next_end,
    output logic [5:0]      pulse_next_step,
    output logic            pulse_next_first,
    output logic            pulse_next_sweep,

    output logic            running,
    output logic            held_event
);

    // Cycles from a sweep end to the next start decision. The marker reaches
    // the partition pins 4 cycles after the sweep end and ctl_start needs 16
    // more; the rest lets ctl_ready settle after the swap.
    localparam int GAP_CYCLES   = 32;
    // Cycles from the start decision to the first trigger, enough for the
    // gate reader to load the three start words of every channel
    localparam int PRIME_CYCLES = 20;
    // Cycles that STATUS.running stays up after the sweep end
    localparam int TAIL_CYCLES  = 20;

    typedef enum logic [1:0] {
        IDLE,
        PRIME,
        RUN
    } state_t;

    state_t      state;
    logic [3:0]  ready_q;
    logic [5:0]  gap_count;
    logic [4:0]  prime_count;
    logic [4:0]  tail_count;
    logic [15:0] period_count;
    logic [2:0]  pulse_index;
    logic [5:0]  step_index;
    logic [2:0]  pulses_last;
    logic [15:0] period_latched;
    logic        sweep_end;

    assign period_last = period_latched;

    // Decide a sweep start
    logic gap_done;
    logic all_ready;
    logic start;
    assign gap_done  = gap_count == 6'(GAP_CYCLES);
    assign all_ready = &ready_q;
    assign start     = (state == IDLE) && run && gap_done && all_ready;

    // Find the last pulse of the sweep
    logic event_due;
    logic last_pulse;
    assign event_due  = (state == RUN) && (period_count == 16'd0);
    assign last_pulse = (step_index == 6'd63) && (pulse_index == pulses_last);

    // Gate the per-sweep copies of the configuration
    // The gate stays open in reset: a reset that is low from the start has
    // no falling edge, and these flops then clear on a clock edge instead.
    logic latch_clk;
    clk_gate u_latch_gate (
        .clk        (clk),
        .enable     (start || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (latch_clk)
    );

    // Register the partitions' ready flags at the top edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_q <= '0;
        else
            ready_q <= ctl_ready;
    end

    // Latch N, P and PERIOD for the sweep
    always_ff @(posedge latch_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_last     <= '0;
            pulses_last    <= '0;
            period_latched <= 16'd64;
        end else if (start) begin
            count_last     <= count;
            pulses_last    <= pulses;
            period_latched <= (period < 16'd64) ? 16'd64 : period;
        end
    end

    // Step through pulses, steps and sweeps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            gap_count    <= '0;
            prime_count  <= '0;
            tail_count   <= '0;
            period_count <= '0;
            pulse_index  <= '0;
            step_index   <= '0;
            laser_trig   <= 1'b0;
            laser_step   <= 1'b0;
            laser_sweep  <= 1'b0;
            sweep_end    <= 1'b0;
            sweep_start  <= 1'b0;
            held_event   <= 1'b0;
        end else begin
            laser_trig  <= 1'b0;
            laser_step  <= 1'b0;
            laser_sweep <= 1'b0;
            sweep_end   <= 1'b0;
            sweep_start <= start;
            held_event  <= (state == IDLE) && run && gap_done && !all_ready;

            if (tail_count != 5'd0)
                tail_count <= tail_count - 5'd1;

            case (state)
                IDLE: begin
                    if (!gap_done)
                        gap_count <= gap_count + 6'd1;
                    if (start) begin
                        state       <= PRIME;
                        prime_count <= 5'(PRIME_CYCLES - 1);
                    end
                end
                // Drop the sweep when run was cleared during the prime, so
                // that no trigger follows an acknowledged stop. The gate units
                // are primed again at the next start, and the partitions
                // learn of a sweep only at its first trigger.
                PRIME: begin
                    if (prime_count != 5'd0) begin
                        prime_count <= prime_count - 5'd1;
                    end else if (!run) begin
                        state <= IDLE;
                    end else begin
                        state        <= RUN;
                        laser_trig   <= 1'b1;
                        laser_step   <= 1'b1;
                        laser_sweep  <= 1'b1;
                        pulse_index  <= '0;
                        step_index   <= '0;
                        period_count <= period_latched - 16'd1;
                    end
                end
                RUN: begin
                    if (!event_due) begin
                        period_count <= period_count - 16'd1;
                    end else if (last_pulse) begin
                        state      <= IDLE;
                        sweep_end  <= 1'b1;
                        gap_count  <= '0;
                        tail_count <= 5'(TAIL_CYCLES);
                    end else begin
                        laser_trig   <= 1'b1;
                        period_count <= period_latched - 16'd1;
                        if (pulse_index == pulses_last) begin
                            pulse_index <= '0;
                            step_index  <= step_index + 6'd1;
                            laser_step  <= 1'b1;
                        end else begin
                            pulse_index <= pulse_index + 3'd1;
                        end
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // Announce each pulse and the sweep end to the gate units one cycle
    // ahead of their first samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_next       <= 1'b0;
            pulse_next_end   <= 1'b0;
            pulse_next_step  <= '0;
            pulse_next_first <= 1'b0;
            pulse_next_sweep <= 1'b0;
        end else begin
            pulse_next       <= laser_trig || sweep_end;
            pulse_next_end   <= sweep_end;
            pulse_next_step  <= step_index;
            pulse_next_first <= laser_step;
            pulse_next_sweep <= laser_sweep;
        end
    end

    assign running = run || (state != IDLE) || (tail_count != 5'd0);

endmodule
