// ==========================================================================
// sie_lane_xcheck_tb.sv: no unknown lane control output after reset
// ==========================================================================

`timescale 1ns / 1ps

module sie_lane_xcheck_tb;

    localparam int RESET_CYCLES = 16;
    localparam int TIMEOUT      = 400;

    logic         clk_core = 1'b0;
    logic         rst_core_n;
    logic         stage_valid;
    logic         stage_half;
    logic         stage_list;
    logic [5:0]   stage_addr;
    logic [255:0] stage_data;
    logic         task_valid;
    logic         task_half;
    logic         task_probe;
    logic [9:0]   task_len_a;
    logic [9:0]   task_len_b;
    logic [1:0]   task_slot;
    logic [31:0]  task_base;
    logic         task_epoch;
    logic         probe_req_valid;
    logic [1:0]   probe_req_slot;
    logic [15:0]  probe_req_index;
    logic         probe_credit;
    logic         probe_rsp_valid;
    logic         probe_rsp_hit;
    logic         count_valid;
    logic         count_half;
    logic [9:0]   count_value;
    logic         count_error;
    logic         count_epoch;

    always #0.5 clk_core = ~clk_core;

    sie_lane dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (3'd0),
        .scan_out        (),
        .stage_valid     (stage_valid),
        .stage_half      (stage_half),
        .stage_list      (stage_list),
        .stage_addr      (stage_addr),
        .stage_data      (stage_data),
        .task_valid      (task_valid),
        .task_half       (task_half),
        .task_probe      (task_probe),
        .task_len_a      (task_len_a),
        .task_len_b      (task_len_b),
        .task_slot       (task_slot),
        .task_base       (task_base),
        .task_epoch      (task_epoch),
        .probe_req_valid (probe_req_valid),
        .probe_req_slot  (probe_req_slot),
        .probe_req_index (probe_req_index),
        .probe_credit    (probe_credit),
        .probe_rsp_valid (probe_rsp_valid),
        .probe_rsp_hit   (probe_rsp_hit),
        .count_valid     (count_valid),
        .count_half      (count_half),
        .count_value     (count_value),
        .count_error     (count_error),
        .count_epoch     (count_epoch)
    );

    // ----------------------------------------------------------------------
    // Output checks, on the falling edge after reset
    // ----------------------------------------------------------------------
    logic checking = 1'b0;
    int   unknowns = 0;
    int   counts   = 0;
    int   requests = 0;
    int   checked  = 0;
    string view;

    initial begin
        if (!$value$plusargs("view=%s", view)) view = "design";
    end

    task automatic report_unknown(string name, string value);
        unknowns++;
        if (unknowns <= 10) begin
            $display("FAIL  four-state sie_lane %s: %s is %s at %0.3f ns", view, name, value, $realtime);
        end
    endtask

    always @(negedge clk_core) begin
        if (checking) begin
            checked++;
            if ($isunknown(count_valid)) begin
                report_unknown("count_valid", $sformatf("%b", count_valid));
            end
            if ($isunknown(probe_req_valid)) begin
                report_unknown("probe_req_valid", $sformatf("%b", probe_req_valid));
            end
            if (count_valid === 1'b1) begin
                counts++;
                $display("      count: half %b, value %0d, error %b, epoch %b", count_half, count_value,
                         count_error, count_epoch);
                if ($isunknown({count_half, count_value, count_error, count_epoch})) begin
                    report_unknown("count_half, count_value, count_error, count_epoch with count_valid",
                                   $sformatf("%b %b %b %b", count_half, count_value, count_error, count_epoch));
                end
            end
            if (probe_req_valid === 1'b1) begin
                requests++;
                if ($isunknown({probe_req_slot, probe_req_index})) begin
                    report_unknown("probe_req_slot, probe_req_index with probe_req_valid",
                                   $sformatf("%b %b", probe_req_slot, probe_req_index));
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Crossbar: a credit one cycle and an answer four cycles after each
    // request, a hit on odd indices
    // ----------------------------------------------------------------------
    logic [4:0] request_pipe = '0;
    logic [4:0] hit_pipe     = '0;

    always @(negedge clk_core) begin
        request_pipe <= {request_pipe[3:0], probe_req_valid === 1'b1};
        hit_pipe     <= {hit_pipe[3:0], probe_req_index[0] === 1'b1};
    end

    assign probe_credit    = request_pipe[0];
    assign probe_rsp_valid = request_pipe[3];
    assign probe_rsp_hit   = hit_pipe[3];

    // ----------------------------------------------------------------------
    // Stimulus: inputs change on the falling edge
    // ----------------------------------------------------------------------
    task automatic stage_word(logic half, logic list, logic [31:0] first, logic [31:0] step);
        @(negedge clk_core);
        stage_valid = 1'b1;
        stage_half  = half;
        stage_list  = list;
        stage_addr  = 6'd0;
        for (int k = 0; k < 8; k++) begin
            stage_data[32*k +: 32] = first + step * k;
        end
        @(negedge clk_core);
        stage_valid = 1'b0;
    endtask

    task automatic start_task(logic half, logic probe, logic [31:0] base);
        @(negedge clk_core);
        task_valid = 1'b1;
        task_half  = half;
        task_probe = probe;
        task_len_a = probe ? 10'd0 : 10'd8;
        task_len_b = 10'd8;
        task_slot  = 2'd2;
        task_base  = base;
        task_epoch = half;
        @(negedge clk_core);
        task_valid = 1'b0;
    endtask

    task automatic wait_count(int expected);
        for (int cycle = 0; cycle < TIMEOUT && counts < expected; cycle++) begin
            @(negedge clk_core);
        end
    endtask

    initial begin
        rst_core_n  = 1'b0;
        stage_valid = 1'b0;
        stage_half  = 1'b0;
        stage_list  = 1'b0;
        stage_addr  = 6'd0;
        stage_data  = '0;
        task_valid  = 1'b0;
        task_half   = 1'b0;
        task_probe  = 1'b0;
        task_len_a  = 10'd0;
        task_len_b  = 10'd0;
        task_slot   = 2'd0;
        task_base   = 32'd0;
        task_epoch  = 1'b0;

        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n = 1'b1;
        checking   = 1'b1;
        repeat (4) @(negedge clk_core);

        // Merge in half 0: odd IDs 1 to 15 against multiples of 3 up to 24
        stage_word(1'b0, 1'b0, 32'd1, 32'd2);
        stage_word(1'b0, 1'b1, 32'd3, 32'd3);
        start_task(1'b0, 1'b0, 32'd0);
        wait_count(1);

        // Probe in half 1: IDs 100 to 107 from a base of 96
        stage_word(1'b1, 1'b1, 32'd100, 32'd1);
        start_task(1'b1, 1'b1, 32'd96);
        wait_count(2);
        repeat (20) @(negedge clk_core);

        if (unknowns > 0) begin
            $display("FAIL  four-state sie_lane %s: %0d unknown control outputs after reset", view, unknowns);
            $error("four-state simulation failed");
        end else if (counts < 2 || requests == 0) begin
            $display("FAIL  four-state sie_lane %s: traffic incomplete, %0d counts and %0d probe requests",
                     view, counts, requests);
            $error("four-state simulation failed");
        end else begin
            $display("PASS  four-state sie_lane %s: controls known for %0d cycles after reset, %0d counts, %0d probe requests",
                     view, checked, counts, requests);
        end
        $finish;
    end

endmodule
