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

    // Test bypass as kit cells, so that synthesis cannot fold it into the
    // loads' reset logic. With test_mode at 0 the port's AND term is held at
    // 0 and the port reaches nothing past stage1.
    logic functional_mode;

    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_async_n),
        .B1 (functional_mode),
        .B2 (stage2),
        .Y  (rst_sync_n)
    );

endmodule
