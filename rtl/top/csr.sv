// Register file

module csr (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             axi_rst_n,
    input  logic             scan_en,

    input  logic             bridge_req,
    input  logic             bridge_write,
    input  logic [13:0]      bridge_addr,
    input  logic [22:0]      bridge_wdata,
    output logic             bridge_ack,
    output logic             bridge_error,
    output logic [31:0]      bridge_rdata,

    output logic             ctrl_run,
    output logic [2:0]       pulses,
    output logic [15:0]      period,
    output logic [3:0][11:0] dark,
    output logic [3:0][2:0]  scale,
    output logic [3:0][6:0]  width,
    output logic [3:0][7:0]  count,

    input  logic             running,
    input  logic [3:0]       fiber_busy,
    input  logic             buffer_not_empty,
    input  logic [3:0]       sat_event,
    input  logic [3:0]       fault_event,
    input  logic             held_event,
    input  logic             done_event,

    output logic             table_req,
    output logic             table_write,
    output logic [9:0]       table_addr,
    output logic [11:0]      table_wdata,
    input  logic             table_done,
    input  logic [11:0]      table_rdata,

    output logic [3:0]       cfg_req,
    output logic             cfg_we,
    output logic [6:0]       cfg_addr,
    output logic [15:0]      cfg_wdata,
    input  logic [3:0][15:0] cfg_rdata,

    output logic             irq
);

    localparam logic [31:0] ID_VALUE = 32'h4642_4701;

    typedef enum logic [1:0] {
        IDLE,
        EXEC,
        TABLE,
        TEMPLATE
    } state_t;

    state_t      state;
    logic        op_write;
    logic [13:0] op_addr;
    logic [22:0] op_wdata;
    logic        orphan;
    logic [1:0]  wait_count;
    logic [11:0] sticky;
    logic [11:0] irq_enable;
    logic [3:0][6:0] width_raw;
    logic [3:0]  busy_q;

    // The AXI side reset comes from its reset-tree register and is timed as a
    // synchronous path, so it is sampled here directly.
    logic axi_alive;
    assign axi_alive = axi_rst_n;

    // Accept a new operation
    logic op_start;
    assign op_start = (state == IDLE) && axi_alive && (bridge_req != bridge_ack);

    // Decode the captured word address
    logic       hit_id;
    logic       hit_ctrl;
    logic       hit_status;
    logic       hit_sticky;
    logic       hit_irq_enable;
    logic       hit_pulses;
    logic       hit_period;
    logic       hit_chan;
    logic       hit_count;
    logic       hit_gate;
    logic       hit_template;
    logic       stop_only;
    logic       listed;
    logic [1:0] index;
    logic [1:0] fiber;
    assign hit_id         = op_addr == 14'h0000;
    assign hit_ctrl       = op_addr == 14'h0001;
    assign hit_status     = op_addr == 14'h0002;
    assign hit_sticky     = op_addr == 14'h0003;
    assign hit_irq_enable = op_addr == 14'h0004;
    assign hit_pulses     = op_addr == 14'h0008;
    assign hit_period     = op_addr == 14'h0009;
    assign hit_chan       = op_addr[13:2] == 12'h004;
    assign hit_count      = op_addr[13:2] == 12'h005;
    assign hit_gate       = op_addr[13:10] == 4'b0001;
    assign hit_template   = (op_addr[13:9] == 5'b00100) && (op_addr[6:0] < 7'd96);
    assign index          = op_addr[1:0];
    assign fiber          = op_addr[8:7];
    assign stop_only      = hit_pulses || hit_period || hit_chan || hit_count || hit_gate;
    assign listed         = hit_id || hit_ctrl || hit_status || hit_sticky || hit_irq_enable
                            || stop_only || hit_template;

    // Sort the operation in its first cycle
    logic exec;
    logic refuse;
    logic decode_error;
    logic plain;
    logic config_write;
    assign exec         = state == EXEC;
    assign decode_error = exec && !listed;
    assign refuse       = exec && listed
                          && ((op_write && stop_only && running)
                              || (hit_template && (running || busy_q[fiber])));
    assign plain        = exec && listed && !refuse && !hit_gate && !hit_template;
    assign config_write = plain && op_write && stop_only;

    // Finish the operation
    logic complete;
    always_comb begin
        complete = 1'b0;
        case (state)
            EXEC:     complete = decode_error || refuse || plain;
            TABLE:    complete = table_done;
            TEMPLATE: complete = wait_count == 2'd0;
            default:  complete = 1'b0;
        endcase
    end

    // Select read data
    logic [15:0] template_word;
    assign template_word = cfg_rdata[fiber];

    logic [31:0] read_value;
    always_comb begin
        read_value = '0;
        if (state == TABLE) begin
            read_value = {20'd0, table_rdata};
        end else if (state == TEMPLATE) begin
            read_value = {{16{template_word[15]}}, template_word};
        end else if (!op_write) begin
            if (hit_id)
                read_value = ID_VALUE;
            if (hit_ctrl)
                read_value = {31'd0, ctrl_run};
            if (hit_status)
                read_value = {26'd0, buffer_not_empty, busy_q, running};
            if (hit_sticky)
                read_value = {20'd0, sticky};
            if (hit_irq_enable)
                read_value = {20'd0, irq_enable};
            if (hit_pulses)
                read_value = {29'd0, pulses};
            if (hit_period)
                read_value = {16'd0, period};
            if (hit_chan)
                read_value = {9'd0, width_raw[index], 1'b0, scale[index], dark[index]};
            if (hit_count)
                read_value = {24'd0, count[index]};
        end
        if (refuse || decode_error)
            read_value = '0;
    end

    // Gate the operation registers
    // The gate stays open in reset: a reset that is low from the start has
    // no falling edge, and these flops then clear on a clock edge instead.
    logic access_clk;
    clk_gate u_access_gate (
        .clk        (clk),
        .enable     (op_start || complete || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (access_clk)
    );

    // Capture the operation and its answer
    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_write     <= 1'b0;
            op_addr      <= '0;
            op_wdata     <= '0;
            bridge_error <= 1'b0;
            bridge_rdata <= '0;
        end else begin
            if (op_start) begin
                op_write <= bridge_write;
                op_addr  <= bridge_addr;
                op_wdata <= bridge_wdata;
            end
            if (complete) begin
                bridge_error <= refuse || decode_error;
                bridge_rdata <= op_write ? 32'd0 : read_value;
            end
        end
    end

    // Step the operation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_count <= '0;
            table_req  <= 1'b0;
            cfg_req    <= '0;
        end else begin
            cfg_req <= '0;
            case (state)
                IDLE: begin
                    if (op_start)
                        state <= EXEC;
                end
                EXEC: begin
                    if (complete) begin
                        state <= IDLE;
                    end else if (hit_gate) begin
                        state     <= TABLE;
                        table_req <= 1'b1;
                    end else begin
                        state          <= TEMPLATE;
                        wait_count     <= 2'd2;
                        cfg_req[fiber] <= 1'b1;
                    end
                end
                TABLE: begin
                    if (table_done) begin
                        state     <= IDLE;
                        table_req <= 1'b0;
                    end
                end
                TEMPLATE: begin
                    if (complete)
                        state <= IDLE;
                    else
                        wait_count <= wait_count - 2'd1;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // Hold table and template request fields
    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_addr  <= '0;
            table_wdata <= '0;
            cfg_we      <= 1'b0;
            cfg_addr    <= '0;
            cfg_wdata   <= '0;
        end else if (op_start) begin
            table_write <= bridge_write;
            table_addr  <= bridge_addr[9:0];
            table_wdata <= bridge_wdata[11:0];
            cfg_we      <= bridge_write;
            cfg_addr    <= bridge_addr[6:0];
            cfg_wdata   <= bridge_wdata[15:0];
        end
    end

    // Answer over the bridge. While the AXI side is in reset the toggle
    // returns to its reset value at once, and an operation still running
    // finishes without toggling it, so a stale answer never reaches the
    // next request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_ack <= 1'b0;
            orphan     <= 1'b0;
        end else begin
            if (!axi_alive)
                bridge_ack <= 1'b0;
            else if (complete && !orphan)
                bridge_ack <= !bridge_ack;

            if (complete)
                orphan <= 1'b0;
            else if (!axi_alive && state != IDLE)
                orphan <= 1'b1;
        end
    end

    // Gate the configuration registers
    // The gate stays open in reset: a reset that is low from the start has
    // no falling edge, and these flops then clear on a clock edge instead.
    logic config_clk;
    clk_gate u_config_gate (
        .clk        (clk),
        .enable     (config_write || (plain && op_write && hit_irq_enable) || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    // Write the configuration registers
    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            pulses     <= 3'd0;
            period     <= 16'd544;
            dark       <= '0;
            scale      <= '0;
            width_raw  <= {4{7'd2}};
            count      <= '0;
            irq_enable <= '0;
        end else begin
            if (config_write && hit_pulses)
                pulses <= op_wdata[2:0];
            if (config_write && hit_period)
                period <= op_wdata[15:0];
            if (config_write && hit_chan) begin
                dark[index]      <= op_wdata[11:0];
                scale[index]     <= op_wdata[14:12];
                width_raw[index] <= op_wdata[22:16];
            end
            if (config_write && hit_count)
                count[index] <= op_wdata[7:0];
            if (plain && op_write && hit_irq_enable)
                irq_enable <= op_wdata[11:0];
        end
    end

    // Clamp the gate widths
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            if (width_raw[c] < 7'd2)
                width[c] = 7'd2;
            else if (width_raw[c] > 7'd64)
                width[c] = 7'd64;
            else
                width[c] = width_raw[c];
        end
    end

    // Collect sticky events; a set in the same cycle as a clear wins
    logic [11:0] sticky_set;
    logic [11:0] sticky_clear;
    assign sticky_set   = {done_event, refuse, decode_error, held_event, fault_event, sat_event};
    assign sticky_clear = (plain && op_write && hit_sticky) ? op_wdata[11:0] : 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run <= 1'b0;
            busy_q   <= '0;
            sticky   <= '0;
            irq      <= 1'b0;
        end else begin
            if (plain && op_write && hit_ctrl)
                ctrl_run <= op_wdata[0];
            busy_q <= fiber_busy;
            sticky <= (sticky & ~sticky_clear) | sticky_set;
            irq    <= |(sticky & irq_enable);
        end
    end

endmodule
