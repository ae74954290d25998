// AXI4-Lite slave and bridge

module axil_port (
    input  logic        axi_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,

    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic        bridge_req,
    output logic        bridge_write,
    output logic [13:0] bridge_addr,
    output logic [22:0] bridge_wdata,
    input  logic        bridge_ack,
    input  logic        bridge_error,
    input  logic [31:0] bridge_rdata
);

    localparam logic [1:0] RESP_OKAY   = 2'd0;
    localparam logic [1:0] RESP_SLVERR = 2'd2;

    logic        aw_full;
    logic        aw_doomed;
    logic [13:0] aw_addr;
    logic        w_full;
    logic        w_doomed;
    logic [22:0] w_data;
    logic        ar_full;
    logic        ar_doomed;
    logic [13:0] ar_addr;
    logic        outstanding;
    logic        b_pending;
    logic [1:0]  b_pending_resp;

    // The clk side reset comes from its reset-tree register and is timed as
    // an ordinary synchronous path, so it is used here without a synchronizer.
    logic core_alive;
    assign core_alive = core_rst_n;

    // Handshakes on the three request channels
    logic aw_take;
    logic w_take;
    logic ar_take;
    assign aw_take = s_axil_awvalid && s_axil_awready;
    assign w_take  = s_axil_wvalid && s_axil_wready;
    assign ar_take = s_axil_arvalid && s_axil_arready;

    // Choose what to do with the held transfers
    logic write_ready;
    logic read_ready;
    logic write_refuse;
    logic write_issue;
    logic read_refuse;
    logic read_issue;
    assign write_ready  = aw_full && w_full && !outstanding;
    assign read_ready   = ar_full && !outstanding && !s_axil_rvalid;
    assign write_refuse = write_ready && (aw_doomed || w_doomed || !core_alive);
    assign write_issue  = write_ready && !write_refuse;
    assign read_refuse  = read_ready && (ar_doomed || !core_alive);
    assign read_issue   = read_ready && !read_refuse && !write_issue;

    // Finish or abort the operation on the clk side
    logic op_done;
    logic op_abort;
    assign op_done  = outstanding && core_alive && (bridge_ack == bridge_req);
    assign op_abort = outstanding && !core_alive;

    // Queue a write response behind one that the master has not taken yet,
    // so that a held write never waits for BREADY and a read that arrives
    // with it cannot overtake it
    logic       write_answer;
    logic [1:0] write_resp;
    logic       b_take;
    logic       bvalid_next;
    logic       b_pending_next;
    assign write_answer = write_refuse || ((op_done || op_abort) && bridge_write);
    assign write_resp   = (write_refuse || op_abort || bridge_error) ? RESP_SLVERR : RESP_OKAY;
    assign b_take       = s_axil_bvalid && s_axil_bready;

    always_comb begin
        bvalid_next    = s_axil_bvalid;
        b_pending_next = b_pending;
        if (b_take) begin
            bvalid_next    = b_pending || write_answer;
            b_pending_next = b_pending && write_answer;
        end else if (write_answer) begin
            bvalid_next    = 1'b1;
            b_pending_next = s_axil_bvalid;
        end
    end

    // Accept the first half of a new write only while its response will
    // find room. Writes issued or answered but not taken use the room.
    logic       outstanding_next;
    logic [1:0] write_room_used;
    assign outstanding_next = (write_issue || read_issue) || (outstanding && !(op_done || op_abort));
    assign write_room_used  = 2'(outstanding_next && (write_issue || (!read_issue && bridge_write)))
                            + 2'(bvalid_next) + 2'(b_pending_next);

    // Next state of the holding registers
    logic aw_full_next;
    logic w_full_next;
    logic ar_full_next;
    always_comb begin
        aw_full_next = aw_full;
        if (aw_take)
            aw_full_next = 1'b1;
        else if (write_issue || write_refuse)
            aw_full_next = 1'b0;

        w_full_next = w_full;
        if (w_take)
            w_full_next = 1'b1;
        else if (write_issue || write_refuse)
            w_full_next = 1'b0;

        ar_full_next = ar_full;
        if (ar_take)
            ar_full_next = 1'b1;
        else if (read_issue || read_refuse)
            ar_full_next = 1'b0;
    end

    // Hold the write address
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_full   <= 1'b0;
            aw_doomed <= 1'b0;
            aw_addr   <= '0;
        end else begin
            aw_full <= aw_full_next;
            if (aw_take) begin
                aw_addr   <= s_axil_awaddr[15:2];
                aw_doomed <= !core_alive;
            end else if (!aw_full_next) begin
                aw_doomed <= 1'b0;
            end else if (!core_alive) begin
                aw_doomed <= 1'b1;
            end
        end
    end

    // Hold the write data
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            w_full   <= 1'b0;
            w_doomed <= 1'b0;
            w_data   <= '0;
        end else begin
            w_full <= w_full_next;
            if (w_take) begin
                w_data   <= s_axil_wdata[22:0];
                w_doomed <= !core_alive;
            end else if (!w_full_next) begin
                w_doomed <= 1'b0;
            end else if (!core_alive) begin
                w_doomed <= 1'b1;
            end
        end
    end

    // Hold the read address
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_full   <= 1'b0;
            ar_doomed <= 1'b0;
            ar_addr   <= '0;
        end else begin
            ar_full <= ar_full_next;
            if (ar_take) begin
                ar_addr   <= s_axil_araddr[15:2];
                ar_doomed <= !core_alive;
            end else if (!ar_full_next) begin
                ar_doomed <= 1'b0;
            end else if (!core_alive) begin
                ar_doomed <= 1'b1;
            end
        end
    end

    // Register the readies
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            s_axil_awready <= core_alive && !aw_full_next && (w_full_next || write_room_used < 2'd2);
            s_axil_wready  <= core_alive && !w_full_next && (aw_full_next || write_room_used < 2'd2);
            s_axil_arready <= core_alive && !ar_full_next;
        end
    end

    // Launch operations over the toggle bridge
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            bridge_req   <= 1'b0;
            bridge_write <= 1'b0;
            bridge_addr  <= '0;
            bridge_wdata <= '0;
            outstanding  <= 1'b0;
        end else begin
            if (!core_alive) begin
                bridge_req <= 1'b0;
            end else if (write_issue || read_issue) begin
                bridge_req <= !bridge_req;
            end

            if (write_issue) begin
                bridge_write <= 1'b1;
                bridge_addr  <= aw_addr;
                bridge_wdata <= w_data;
            end else if (read_issue) begin
                bridge_write <= 1'b0;
                bridge_addr  <= ar_addr;
            end

            if (write_issue || read_issue)
                outstanding <= 1'b1;
            else if (op_done || op_abort)
                outstanding <= 1'b0;
        end
    end

    // Write response and the one queued behind it
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_bvalid  <= 1'b0;
            s_axil_bresp   <= RESP_OKAY;
            b_pending      <= 1'b0;
            b_pending_resp <= RESP_OKAY;
        end else begin
            s_axil_bvalid <= bvalid_next;
            b_pending     <= b_pending_next;
            if (b_take && b_pending)
                s_axil_bresp <= b_pending_resp;
            else if (write_answer && (b_take || !s_axil_bvalid))
                s_axil_bresp <= write_resp;
            if (write_answer && s_axil_bvalid && !(b_take && !b_pending))
                b_pending_resp <= write_resp;
        end
    end

    // Read response
    always_ff @(posedge axi_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rresp  <= RESP_OKAY;
            s_axil_rdata  <= '0;
        end else begin
            if (read_refuse || ((op_done || op_abort) && !bridge_write)) begin
                s_axil_rvalid <= 1'b1;
                if (op_done) begin
                    s_axil_rresp <= bridge_error ? RESP_SLVERR : RESP_OKAY;
                    s_axil_rdata <= bridge_rdata;
                end else begin
                    s_axil_rresp <= RESP_SLVERR;
                    s_axil_rdata <= '0;
                end
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

endmodule
