// ==========================================================================
// sie_lane_task_checker.sv: task and staging rules at a lane's pins
// ==========================================================================

module sie_lane_task_checker (
    input logic clk_core,
    input logic rst_core_n,
    input logic stage_valid,
    input logic stage_half,
    input logic task_valid,
    input logic task_half,
    input logic count_valid,
    input logic count_half
);

    import sie_lane_monitor_pkg::*;

    // A half holds a task from its task_valid to its count_valid
    bit held [2] = '{1'b0, 1'b0};

    // Tracking runs from the lane's reset on, and reports wait until the
    // bench has seen its own reset finish, because a netlist run starts
    // the lane from random states.
    always @(posedge clk_core) begin
        if (rst_core_n !== 1'b1) begin
            held[0] = 1'b0;
            held[1] = 1'b0;
        end else begin

            // a count frees its half in the same edge
            if (count_valid === 1'b1) begin
                held[count_half] = 1'b0;
            end

            if (stage_valid === 1'b1 && held[stage_half] && armed) begin
                reports++;
                $error("%m: stage write into half %0d, which holds a task", stage_half);
            end

            if (task_valid === 1'b1) begin
                if (held[0] && held[1]) begin
                    if (armed) begin
                        reports++;
                        $error("%m: task_valid while both halves hold a task");
                    end
                end else if (held[task_half]) begin
                    if (armed) begin
                        reports++;
                        $error("%m: task_valid for half %0d, which holds a task", task_half);
                    end
                end
                held[task_half] = 1'b1;
            end
        end
    end

endmodule
