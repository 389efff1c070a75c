// ==========================================================================
// lane_task_rule_tb.sv: lane task rules, kept and broken on purpose
// ==========================================================================

`timescale 1ns/1ps

module lane_task_rule_tb;

    // ======================================================================
    // Lane
    // ======================================================================

    logic         clk_core    = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic [2:0]   scan_out;
    logic         stage_valid = 1'b0;
    logic         stage_half  = 1'b0;
    logic         stage_list  = 1'b0;
    logic [5:0]   stage_addr  = '0;
    logic [255:0] stage_data  = '0;
    logic         task_valid  = 1'b0;
    logic         task_half   = 1'b0;
    logic         probe_req_valid;
    logic [1:0]   probe_req_slot;
    logic [15:0]  probe_req_index;
    logic         count_valid;
    logic         count_half;
    logic [9:0]   count_value;
    logic         count_error;
    logic         count_epoch;

    sie_lane dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (3'b000),
        .scan_out        (scan_out),
        .stage_valid     (stage_valid),
        .stage_half      (stage_half),
        .stage_list      (stage_list),
        .stage_addr      (stage_addr),
        .stage_data      (stage_data),
        .task_valid      (task_valid),
        .task_half       (task_half),
        .task_probe      (1'b0),
        .task_len_a      (10'd8),
        .task_len_b      (10'd8),
        .task_slot       (2'd0),
        .task_base       (32'd0),
        .task_epoch      (1'b0),
        .probe_req_valid (probe_req_valid),
        .probe_req_slot  (probe_req_slot),
        .probe_req_index (probe_req_index),
        .probe_credit    (1'b0),
        .probe_rsp_valid (1'b0),
        .probe_rsp_hit   (1'b0),
        .count_valid     (count_valid),
        .count_half      (count_half),
        .count_value     (count_value),
        .count_error     (count_error),
        .count_epoch     (count_epoch)
    );

    bind sie_lane sie_lane_task_checker u_task_checker (.*);

    // ======================================================================
    // Bench
    // ======================================================================

    string break_rule = "";
    int    counts_seen = 0;
    int    failures    = 0;

    always #0.5 clk_core = ~clk_core;

    // Lists 1 to 8 and 5 to 12 share four IDs
    function automatic logic [255:0] list_beat(int first);
        logic [255:0] data;
        for (int w = 0; w < 8; w++) begin
            data[32*w +: 32] = 32'(first + w);
        end
        return data;
    endfunction

    task automatic stage_lists(bit half);
        for (int list = 0; list < 2; list++) begin
            @(negedge clk_core);
            stage_valid = 1'b1;
            stage_half  = half;
            stage_list  = list[0];
            stage_addr  = 6'd0;
            stage_data  = list_beat(list == 0 ? 1 : 5);
        end
        @(negedge clk_core);
        stage_valid = 1'b0;
    endtask

    task automatic start_task(bit half);
        @(negedge clk_core);
        task_valid = 1'b1;
        task_half  = half;
        @(negedge clk_core);
        task_valid = 1'b0;
    endtask

    always @(posedge clk_core) begin
        if (rst_core_n && count_valid === 1'b1) begin
            counts_seen++;
            if (break_rule == "" && (count_value !== 10'd4 || count_error !== 1'b0)) begin
                failures++;
                $display("ERROR: count %0d of half %0d with error %b, expected 4", count_value, count_half,
                         count_error);
            end
        end
    end

    // ======================================================================
    // Run
    // ======================================================================

    initial begin
        void'($value$plusargs("break_rule=%s", break_rule));

        repeat (20) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(negedge clk_core);
        sie_lane_monitor_pkg::armed = 1'b1;

        // Both halves held, one task running and one waiting. Each break
        // adds one input against the rules of the lane ports.
        stage_lists(1'b0);
        stage_lists(1'b1);
        start_task(1'b0);
        if (break_rule == "held_half") begin
            start_task(1'b0);
        end
        start_task(1'b1);
        if (break_rule == "third_task") begin
            start_task(1'b0);
        end
        if (break_rule == "held_stage") begin
            stage_lists(1'b1);
        end

        repeat (60) @(negedge clk_core);
        if (break_rule == "" && counts_seen != 2) begin
            $display("ERROR: %0d counts, expected 2", counts_seen);
            failures++;
        end
        $display("%0d counts, %0d reports of the task checker", counts_seen, sie_lane_monitor_pkg::reports);
        if (failures == 0 && sie_lane_monitor_pkg::reports == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
