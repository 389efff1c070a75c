// ==========================================================================
// sie_lane_scan_tb.sv: shift through every lane scan chain
// ==========================================================================

`timescale 1ns / 1ps

module sie_lane_scan_tb;

    localparam int CHAINS = 3;

    logic              clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] passed;

    // Shift mode at 100 MHz
    always #5 clk_core = ~clk_core;

    sie_lane dut (
        .clk_core        (clk_core),
        .rst_core_n      (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .stage_valid     (1'b0),
        .stage_half      (1'b0),
        .stage_list      (1'b0),
        .stage_addr      (6'd0),
        .stage_data      (256'd0),
        .task_valid      (1'b0),
        .task_half       (1'b0),
        .task_probe      (1'b0),
        .task_len_a      (10'd0),
        .task_len_b      (10'd0),
        .task_slot       (2'd0),
        .task_base       (32'd0),
        .task_epoch      (1'b0),
        .probe_req_valid (),
        .probe_req_slot  (),
        .probe_req_index (),
        .probe_credit    (1'b0),
        .probe_rsp_valid (1'b0),
        .probe_rsp_hit   (1'b0),
        .count_valid     (),
        .count_half      (),
        .count_value     (),
        .count_error     (),
        .count_epoch     ()
    );

    for (genvar k = 0; k < CHAINS; k++) begin : g_chain
        scan_chain_check #(
            .INDEX (k)
        ) u_check (
            .clk      (clk_core),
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
            $display("FAIL  scan sie_lane: the netlist has %0d chains, the lane %0d", traced, CHAINS);
            $error("shift simulation failed");
        end else if (&passed) begin
            void'($value$plusargs("scan_flops=%d", scan_flops));
            $display("PASS  scan sie_lane: %0d chains, %0d scan flops", CHAINS, scan_flops);
        end else begin
            $display("FAIL  scan sie_lane: %0d of %0d chains passed", $countones(passed), CHAINS);
            $error("shift simulation failed");
        end
        $finish;
    end

endmodule
