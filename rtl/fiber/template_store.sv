// Template registers

module template_store #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  request,
    input  logic                  request_write,
    input  logic [6:0]            request_addr,
    input  logic [15:0]           request_data,
    input  logic                  busy,
    output logic [15:0]           cfg_rdata,

    input  logic                  lane_sel,
    input  logic [6:0]            lane_addr,
    output logic [15:0]           lane_data,
    output logic [LANES-1:0][15:0] head
);

    localparam int ENTRIES = 96;

    logic [15:0] entry [ENTRIES];
    logic        write;
    logic        gated_clk;
    logic [6:0]  read_addr;
    logic [15:0] read_data;

    // Refuse writes during a sweep and to entries that do not exist
    assign write = request && request_write && !busy && (request_addr < 7'(ENTRIES));

    clk_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Store the entry, without reset so that a reset keeps the template
    always_ff @(posedge gated_clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (request_addr == 7'(e))
                entry[e] <= request_data;
        end
    end

    // Share one read port between the lanes and register reads
    assign read_addr = lane_sel ? lane_addr : request_addr;
    assign read_data = (read_addr < 7'(ENTRIES)) ? entry[read_addr] : 16'd0;
    assign lane_data = read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cfg_rdata <= '0;
        else if (request && !request_write)
            cfg_rdata <= read_data;
    end

    // Give the lanes the first window in parallel
    for (genvar j = 0; j < LANES; j++) begin : g_head
        assign head[j] = entry[j];
    end

endmodule
