// ===========================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Synchronizer
    // Neither stage has a reset of its own, so assertion and release both
    // reach the domain on a clock edge.
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Test bypass
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
