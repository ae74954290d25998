// Accumulation into the acquisition buffer

module acc_engine (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             beat_valid,
    input  logic             beat_swap,
    input  logic [12:0]      beat_sum,
    input  logic [7:0]       beat_grating,
    input  logic [5:0]       beat_step,
    input  logic             beat_first,

    output logic             acq_buf,
    output logic             marker,
    output logic [1:0]       drained,

    output logic             rd_valid,
    output logic             rd_buf,
    output logic             rd_bank,
    output logic [10:0]      rd_addr,

    output logic [1:0]       wr_valid,
    output logic [1:0]       wr_buf,
    output logic [1:0][10:0] wr_addr,
    output logic [1:0][1:0]  wr_field,
    output logic [1:0][15:0] wr_data,
    input  logic [1:0]       wr_grant,

    input  logic [3:0][63:0] dout_q
);

    localparam int DEPTH = 4;

    logic        sum_valid;
    logic        sum_bank;

    logic        p1_valid;
    logic        p1_first;
    logic        p1_buf;
    logic        p1_bank;
    logic [10:0] p1_addr;
    logic [1:0]  p1_field;
    logic [12:0] p1_sum;

    logic        p2_valid;
    logic        p2_first;
    logic        p2_buf;
    logic        p2_bank;
    logic [10:0] p2_addr;
    logic [1:0]  p2_field;
    logic [12:0] p2_sum;

    logic [63:0] p2_word;
    logic [15:0] p2_old;
    logic [15:0] p2_wide;
    logic [15:0] p2_new;

    logic [4:0]  pending [2];

    // Decode the beat
    assign sum_valid = beat_valid && !beat_swap;
    assign sum_bank  = beat_step[2] ^ beat_grating[0];
    assign marker    = beat_valid && beat_swap;

    // Read the point at once unless the first pulse overwrites it
    assign rd_valid = sum_valid && !beat_first;
    assign rd_buf   = acq_buf;
    assign rd_bank  = sum_bank;
    assign rd_addr  = {beat_grating, beat_step[5:3]};

    // Swap the acquisition buffer at the marker
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acq_buf <= 1'b0;
        else if (marker)
            acq_buf <= !acq_buf;
    end

    // Carry each sum with its buffer tag while the read completes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_first <= 1'b0;
            p1_buf   <= 1'b0;
            p1_bank  <= 1'b0;
            p1_addr  <= '0;
            p1_field <= '0;
            p1_sum   <= '0;
            p2_valid <= 1'b0;
            p2_first <= 1'b0;
            p2_buf   <= 1'b0;
            p2_bank  <= 1'b0;
            p2_addr  <= '0;
            p2_field <= '0;
            p2_sum   <= '0;
        end else begin
            p1_valid <= sum_valid;
            p1_first <= beat_first;
            p1_buf   <= acq_buf;
            p1_bank  <= sum_bank;
            p1_addr  <= rd_addr;
            p1_field <= beat_step[1:0];
            p1_sum   <= beat_sum;
            p2_valid <= p1_valid;
            p2_first <= p1_first;
            p2_buf   <= p1_buf;
            p2_bank  <= p1_bank;
            p2_addr  <= p1_addr;
            p2_field <= p1_field;
            p2_sum   <= p1_sum;
        end
    end

    // Add the sum to the point read back
    assign p2_word = dout_q[{p2_buf, p2_bank}];
    assign p2_old  = p2_word[16*p2_field +: 16];
    assign p2_wide = {{3{p2_sum[12]}}, p2_sum};
    assign p2_new  = p2_first ? p2_wide : p2_old + p2_wide;

    // Queue the write-backs of each bank
    for (genvar b = 0; b < 2; b++) begin : g_queue
        logic [DEPTH-1:0]       valid;
        logic [DEPTH-1:0]       tag;
        logic [DEPTH-1:0][10:0] addr;
        logic [DEPTH-1:0][1:0]  field;
        logic [DEPTH-1:0][15:0] data;
        logic [1:0]             head;
        logic [1:0]             tail;
        logic                   push;
        logic                   pop;

        assign push = p2_valid && (p2_bank == 1'(b));
        assign pop  = wr_grant[b];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= '0;
                head  <= '0;
                tail  <= '0;
            end else begin
                if (pop) begin
                    valid[head] <= 1'b0;
                    head        <= head + 2'd1;
                end
                if (push) begin
                    valid[tail] <= 1'b1;
                    tail        <= tail + 2'd1;
                end
            end
        end

        // Keep the entries without reset, since valid guards them
        always_ff @(posedge clk) begin
            if (push) begin
                tag[tail]   <= p2_buf;
                addr[tail]  <= p2_addr;
                field[tail] <= p2_field;
                data[tail]  <= p2_new;
            end
        end

        assign wr_valid[b] = valid[head];
        assign wr_buf[b]   = tag[head];
        assign wr_addr[b]  = addr[head];
        assign wr_field[b] = field[head];
        assign wr_data[b]  = data[head];
    end

    // Count the writes still owed to each buffer
    for (genvar t = 0; t < 2; t++) begin : g_pending
        logic       enter;
        logic [1:0] leave;

        assign enter    = sum_valid && (acq_buf == 1'(t));
        assign leave[0] = wr_grant[0] && (wr_buf[0] == 1'(t));
        assign leave[1] = wr_grant[1] && (wr_buf[1] == 1'(t));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                pending[t] <= '0;
            else
                pending[t] <= pending[t] + 5'(enter) - 5'(leave[0]) - 5'(leave[1]);
        end

        assign drained[t] = (pending[t] == '0);
    end

endmodule
