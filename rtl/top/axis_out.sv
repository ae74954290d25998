// Result stream output

module axis_out (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic        in_last,
    output logic [2:0]  count,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    output logic        done_event
);

    localparam int DEPTH = 4;

    // Entry 0 drives the pins; later entries move down as words leave
    logic [DEPTH-1:0][63:0] entry_data;
    logic [DEPTH-1:0]       entry_last;
    logic [DEPTH-1:0]       entry_valid;

    logic leave;
    assign leave = entry_valid[0] && m_axis_tready;

    // Shift the entries down when the word at the pins leaves
    logic [DEPTH-1:0][63:0] shifted_data;
    logic [DEPTH-1:0]       shifted_last;
    logic [DEPTH-1:0]       shifted_valid;
    always_comb begin
        shifted_data  = entry_data;
        shifted_last  = entry_last;
        shifted_valid = entry_valid;
        if (leave) begin
            for (int i = 0; i < DEPTH - 1; i++) begin
                shifted_data[i]  = entry_data[i+1];
                shifted_last[i]  = entry_last[i+1];
                shifted_valid[i] = entry_valid[i+1];
            end
            shifted_valid[DEPTH-1] = 1'b0;
        end
    end

    // Put an arriving word into the first free entry
    logic [DEPTH-1:0] fill;
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0)
                fill[i] = in_valid && !shifted_valid[0];
            else
                fill[i] = in_valid && !shifted_valid[i] && shifted_valid[i-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_data  <= '0;
            entry_last  <= '0;
            entry_valid <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_valid[i] <= shifted_valid[i] || fill[i];
                entry_data[i]  <= fill[i] ? in_data : shifted_data[i];
                entry_last[i]  <= fill[i] ? in_last : shifted_last[i];
            end
        end
    end

    // Count the held words for the reader
    always_comb begin
        count = '0;
        for (int i = 0; i < DEPTH; i++)
            count = count + {2'b00, entry_valid[i]};
    end

    // Report a packet end
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            done_event <= 1'b0;
        else
            done_event <= leave && entry_last[0];
    end

    assign m_axis_tdata  = entry_data[0];
    assign m_axis_tvalid = entry_valid[0];
    assign m_axis_tlast  = entry_last[0];

endmodule
