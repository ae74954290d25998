// Reset synchronizer

module rst_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage;

    // Sample both edges of the reset on the clock. The stages have no clear of
    // their own, so assertion and release both land on a clock edge and the
    // other clock domain only ever sees clocked changes.
    always_ff @(posedge clk) begin
        stage[0] <= rst_in_n;
        for (int i = 1; i < STAGES; i++)
            stage[i] <= stage[i-1];
    end

    // Pass the pin in scan mode so that shifted data never fires a reset
    assign rst_out_n = scan_mode ? rst_in_n : stage[STAGES-1];

endmodule
