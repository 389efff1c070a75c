// ==========================================================================
// sie_lane_probe_answers.sv: no probe answer after its task's count
// ==========================================================================

module sie_lane_probe_answers (
    input logic clk_core,
    input logic rst_core_n,
    input logic task_valid,
    input logic task_half,
    input logic task_probe,
    input logic probe_req_valid,
    input logic probe_rsp_valid,
    input logic count_valid,
    input logic count_half
);

    // Tracking state
    bit probe_held [2] = '{1'b0, 1'b0};
    int open_answers   = 0;
    int late_answers   = 0;
    bit reset_seen     = 1'b0;
    bit armed          = 1'b0;

    // Figures for the summary
    int probe_counts = 0;
    int requests     = 0;
    int answers      = 0;
    int most_open    = 0;
    int errors       = 0;

    function automatic void report(string message);
        errors++;
        $display("PROBE ANSWERS ERROR %m: %s", message);
        $error("%m: %s", message);
    endfunction

    // Reports start at the first edge with the lane's reset pin high after
    // it was seen low, because a netlist starts from unknown states.
    //
    // A request or count seen at an edge was launched at the edge before,
    // and an answer seen at an edge is captured by the lane at that edge.
    // So within one edge the request comes first, then the count, then the
    // answer, which can then no longer be in that count. A bench may answer
    // at the edge where the request is first seen.
    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            probe_held[0] = 1'b0;
            probe_held[1] = 1'b0;
            open_answers  = 0;
            late_answers  = 0;
            reset_seen    = (rst_core_n === 1'b0) || reset_seen;
            armed         = 1'b0;
        end else begin
            armed = reset_seen;

            if (probe_req_valid === 1'b1) begin
                requests++;
                open_answers++;
                if (open_answers > most_open) begin
                    most_open = open_answers;
                end
            end

            if (count_valid === 1'b1 && probe_held[count_half]) begin
                probe_counts++;
                if (open_answers != 0 && armed) begin
                    report($sformatf("probe task of half %0d gave its count with answers outstanding (%0d)",
                                     count_half, open_answers));
                end
                late_answers += open_answers;
                open_answers  = 0;
                probe_held[count_half] = 1'b0;
            end else if (count_valid === 1'b1) begin
                probe_held[count_half] = 1'b0;
            end

            if (probe_rsp_valid === 1'b1) begin
                answers++;
                if (late_answers != 0) begin
                    late_answers--;
                    if (armed) begin
                        report("probe answer after its task's count left the lane");
                    end
                end else if (open_answers == 0) begin
                    if (armed) begin
                        report("probe answer with no request outstanding");
                    end
                end else begin
                    open_answers--;
                end
            end

            if (task_valid === 1'b1) begin
                probe_held[task_half] = (task_probe === 1'b1);
            end
        end
    end

    final begin
        $display("probe_answers %m probe_counts %0d requests %0d answers %0d most_open %0d errors %0d",
                 probe_counts, requests, answers, most_open, errors);
    end

endmodule
