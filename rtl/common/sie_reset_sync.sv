// ==========================================================================
// sie_reset_sync.sv: reset synchronizer with test bypass
// ==========================================================================

module sie_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    // Assertion is synchronized too, so every flop of the domain enters reset
    // on the same edge. The port is sampled as data, never as a flop reset.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_async_n;
        stage2 <= stage1;
    end

    assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
