// ==========================================================================
// sie_top_scan_tb.sv: shift through every scan chain of the top
// ==========================================================================

`timescale 1ns / 1ps

module sie_top_scan_tb;

    localparam int CHAINS = 16;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] passed;

    // Both clocks shift at 100 MHz. Chains 0 to 11 run through the lanes.
    always #5 clk = ~clk;

    sie_top dut (
        .clk_core      (clk),
        .clk_fab       (clk),
        .rst_core_n    (1'b1),
        .rst_fab_n     (1'b1),
        .fetch_tdata   (256'd0),
        .fetch_tvalid  (1'b0),
        .fetch_tlast   (1'b0),
        .fetch_tready  (),
        .result_tdata  (),
        .result_tvalid (),
        .result_tlast  (),
        .result_tuser  (),
        .result_tready (1'b0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    for (genvar k = 0; k < CHAINS; k++) begin : g_chain
        scan_chain_check #(
            .INDEX (k)
        ) u_check (
            .clk      (clk),
            .scan_in  (scan_in[k]),
            .scan_out (scan_out[k]),
            .done     (done[k]),
            .passed   (passed[k])
        );
    end

    initial begin
        int traced;
        int scan_flops;
        wait (&done);
        if (!$value$plusargs("chains=%d", traced) || traced != CHAINS) begin
            $display("FAIL  scan sie_top: the netlist has %0d chains, the top %0d", traced, CHAINS);
            $error("shift simulation failed");
        end else if (&passed) begin
            void'($value$plusargs("scan_flops=%d", scan_flops));
            $display("PASS  scan sie_top: %0d chains, %0d scan flops with the lanes'", CHAINS, scan_flops);
        end else begin
            $display("FAIL  scan sie_top: %0d of %0d chains passed", $countones(passed), CHAINS);
            $error("shift simulation failed");
        end
        $finish;
    end

endmodule
