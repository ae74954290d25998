// Result collector and buffer

module result_collect (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [3:0]       res_req,
    input  logic [3:0][63:0] res_data,
    input  logic [3:0]       res_last,
    output logic [3:0]       res_ack,

    input  logic [2:0]       out_count,
    output logic             out_valid,
    output logic [63:0]      out_data,
    output logic             out_last,
    output logic             not_empty,

    input  logic             bist_en,
    input  logic             bist_men,
    input  logic             bist_wen,
    input  logic             bist_ren,
    input  logic [9:0]       bist_addr,
    input  logic [63:0]      bist_din,
    input  logic [63:0]      bist_bm,
    output logic [63:0]      sram_dout
);

    localparam int OUT_DEPTH  = 4;
    localparam int END_DEPTH  = 8;

    logic [3:0]       req_q;
    logic [3:0]       fiber_done;
    logic [1:0]       turn;
    logic [9:0]       write_pointer;
    logic [9:0]       read_pointer;
    logic [10:0]      used;

    // Positions of the words that end a sweep
    logic [END_DEPTH-1:0][9:0] end_position;
    logic [2:0]                end_head;
    logic [2:0]                end_tail;
    logic [3:0]                end_used;

    // Memory command registers
    logic        mem_enable;
    logic        mem_write;
    logic        mem_read;
    logic [9:0]  mem_addr;
    logic [63:0] mem_din;

    // Delayed write
    logic       take_q;
    logic [3:0] grant_q;
    logic [9:0] take_address;

    // Read pipeline
    logic        read_issued;
    logic        read_issued_last;
    logic        read_data_valid;
    logic        read_data_last;

    // Relay each partition's result port through two registers. The
    // partitions sit at the far ends of the spines, so the first register can
    // stand near the partition and the second near the arbiter, and the grant
    // and its multiplexer only see registered requests and words. The toggle
    // handshake allows any number of registers on the way. The fiber field
    // and the reserved bits are constant in the partition, so only the other
    // 60 bits are relayed.
    logic [3:0]       spine_req;
    logic [3:0][31:0] spine_peak;
    logic [3:0][27:0] spine_fields;
    logic [3:0]       spine_last;
    logic [3:0][31:0] peak_q;
    logic [3:0][27:0] fields_q;
    logic [3:0]       last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spine_req    <= '0;
            spine_peak   <= '0;
            spine_fields <= '0;
            spine_last   <= '0;
            req_q        <= '0;
            peak_q       <= '0;
            fields_q     <= '0;
            last_q       <= '0;
        end else begin
            spine_req  <= res_req;
            spine_last <= res_last;
            spine_peak   <= {res_data[3][63:32], res_data[2][63:32], res_data[1][63:32], res_data[0][63:32]};
            spine_fields <= {res_data[3][29:2], res_data[2][29:2], res_data[1][29:2], res_data[0][29:2]};
            req_q    <= spine_req;
            peak_q   <= spine_peak;
            fields_q <= spine_fields;
            last_q   <= spine_last;
        end
    end

    // Find fibers with a result to take
    logic [3:0] pending;
    logic [3:0] eligible;
    assign pending  = req_q ^ res_ack;
    assign eligible = pending & ~fiber_done;

    // Pick one round robin, starting at the fiber after the last served
    logic       pick_valid;
    logic [1:0] pick;
    always_comb begin
        pick_valid = 1'b0;
        pick       = turn;
        for (int i = 3; i >= 0; i--) begin
            if (eligible[2'(turn + 2'(i))]) begin
                pick_valid = 1'b1;
                pick       = 2'(turn + 2'(i));
            end
        end
    end

    // Write when the buffer and the end queue have room, else read
    logic can_write;
    logic take;
    logic sweep_complete;
    logic out_room;
    logic give;
    logic give_last;
    assign can_write      = (used != 11'd1024) && (end_used != 4'(END_DEPTH));
    assign take           = pick_valid && can_write;
    assign sweep_complete = take && last_q[pick] && ((fiber_done | (4'b0001 << pick)) == 4'b1111);
    assign out_room       = ({1'b0, out_count} + {2'b00, read_issued} + {2'b00, read_data_valid}) < 4'(OUT_DEPTH);
    assign give           = !take_q && (used != 11'd0) && out_room;
    assign give_last      = (end_used != 4'd0) && (end_position[end_head] == read_pointer);

    // Take results and track sweep ends per fiber
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_ack       <= '0;
            fiber_done    <= '0;
            turn          <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            used          <= '0;
        end else begin
            if (take) begin
                res_ack[pick] <= !res_ack[pick];
                turn          <= pick + 2'd1;
                write_pointer <= write_pointer + 10'd1;
                if (sweep_complete)
                    fiber_done <= '0;
                else if (last_q[pick])
                    fiber_done[pick] <= 1'b1;
            end
            if (give)
                read_pointer <= read_pointer + 10'd1;
            if (take && !give)
                used <= used + 11'd1;
            else if (give && !take)
                used <= used - 11'd1;
        end
    end

    // Queue the sweep end positions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_position <= '0;
            end_head     <= '0;
            end_tail     <= '0;
            end_used     <= '0;
        end else begin
            if (sweep_complete) begin
                end_position[end_tail] <= write_pointer;
                end_tail               <= end_tail + 3'd1;
            end
            if (give && give_last)
                end_head <= end_head + 3'd1;
            if (sweep_complete && !(give && give_last))
                end_used <= end_used + 4'd1;
            else if (!sweep_complete && give && give_last)
                end_used <= end_used - 4'd1;
        end
    end

    // Gate the write data register
    // The gate stays open in reset: a reset that is low from the start has
    // no falling edge, and these flops then clear on a clock edge instead.
    logic data_clk;
    clk_gate u_data_gate (
        .clk        (clk),
        .enable     (take_q || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (data_clk)
    );

    // Fill the fiber field from the port the result came from. The words of
    // the four partitions arrive from both sides of the die, so the grant is
    // registered first and the word is selected a cycle later by an AND-OR of
    // registered inputs. The partition holds its word until it sees the
    // acknowledge, which is several cycles after the grant.
    logic [63:0] granted;
    always_comb begin
        granted = '0;
        for (int f = 0; f < 4; f++)
            if (grant_q[f])
                granted = granted | {peak_q[f], 2'(f), fields_q[f], 2'b00};
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            mem_din <= '0;
        else if (take_q)
            mem_din <= granted;
    end

    // Register the grant, and write the word one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q       <= 1'b0;
            grant_q      <= '0;
            take_address <= '0;
        end else begin
            take_q       <= take;
            grant_q      <= take ? (4'b0001 << pick) : 4'b0000;
            take_address <= write_pointer;
        end
    end

    // Drive the memory from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable       <= 1'b0;
            mem_write        <= 1'b0;
            mem_read         <= 1'b0;
            mem_addr         <= '0;
            read_issued      <= 1'b0;
            read_issued_last <= 1'b0;
            read_data_valid  <= 1'b0;
            read_data_last   <= 1'b0;
        end else begin
            mem_enable <= take_q || give;
            mem_write  <= take_q;
            mem_read   <= give;
            if (take_q)
                mem_addr <= take_address;
            else if (give)
                mem_addr <= read_pointer;
            read_issued      <= give;
            read_issued_last <= give && give_last;
            read_data_valid  <= read_issued;
            read_data_last   <= read_issued_last;
        end
    end

    assign out_valid = read_data_valid;
    assign out_data  = sram_dout;
    assign out_last  = read_data_last;
    assign not_empty = (used != 11'd0) || read_issued || read_data_valid || (out_count != 3'd0);

    sram_1024x64 u_buffer (
        .clk      (clk),
        .men      (mem_enable),
        .wen      (mem_write),
        .ren      (mem_read),
        .addr     (mem_addr),
        .din      (mem_din),
        .bm       ({64{1'b1}}),
        .dout     (sram_dout),
        .bist_en  (bist_en),
        .bist_men (bist_men),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  (bist_bm)
    );

endmodule
