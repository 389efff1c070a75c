// ==========================================================================
// sie_lane_control.sv: task order, unit start and count return
// ==========================================================================

module sie_lane_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        task_valid,
    input  logic        task_half,
    input  logic        task_probe,
    input  logic [9:0]  task_len_a,
    input  logic [9:0]  task_len_b,
    input  logic [1:0]  task_slot,
    input  logic [31:0] task_base,
    input  logic        task_epoch,

    input  logic        merge_ready,
    input  logic        merge_drained,
    input  logic        probe_ready,

    output logic        merge_start,
    output logic        probe_start,
    output logic        start_half,
    output logic        start_epoch,
    output logic        start_error,
    output logic        start_empty,
    output logic [9:0]  start_len_a,
    output logic [9:0]  start_len_b,
    output logic [1:0]  start_slot,
    output logic [31:0] start_base,

    input  logic        merge_result_valid,
    input  logic        merge_result_half,
    input  logic        merge_result_epoch,
    input  logic        merge_result_error,
    input  logic [9:0]  merge_result_count,
    input  logic        probe_result_valid,
    input  logic        probe_result_half,
    input  logic        probe_result_epoch,
    input  logic [9:0]  probe_result_count,

    output logic        count_valid,
    output logic        count_half,
    output logic [9:0]  count_value,
    output logic        count_error,
    output logic        count_epoch
);

    // ----------------------------------------------------------------------
    // Waiting task
    // ----------------------------------------------------------------------

    // At most one task waits. A half is freed only by its count, and the
    // unit that ran it is idle before that count leaves the lane, so a task
    // already waiting has started before the freed half can be restaged.
    logic        waiting;
    logic        waiting_start;
    logic        waiting_length;
    logic        wait_half;
    logic        wait_probe;
    logic [9:0]  wait_len_a;
    logic [9:0]  wait_len_b;
    logic [1:0]  wait_slot;
    logic        wait_epoch;
    logic [31:0] wait_base;
    logic        wait_long_a;
    logic        wait_long_b;
    logic        wait_zero_a;
    logic        wait_zero_b;

    // ----------------------------------------------------------------------
    // Next task
    // ----------------------------------------------------------------------

    // With none waiting, a task from the port starts in the cycle after it
    // is seen, without being held.
    logic        next_valid;
    logic        next_half;
    logic        next_probe;
    logic [9:0]  next_len_a;
    logic [9:0]  next_len_b;
    logic [1:0]  next_slot;
    logic        next_epoch;
    logic [31:0] next_base;

    // Three copies of the waiting flag share the selects. waiting_start
    // selects only what decides the start, which reaches the staging
    // memories' clock-gate enables. waiting_length selects the lengths, whose
    // decrements feed the units' task shape registers, and the original the
    // remaining task fields.
    assign next_valid = waiting_start || task_valid;
    assign next_half  = waiting_start ? wait_half  : task_half;
    assign next_probe = waiting_start ? wait_probe : task_probe;

    assign next_len_a = waiting_length ? wait_len_a : task_len_a;
    assign next_len_b = waiting_length ? wait_len_b : task_len_b;
    assign next_slot  = waiting ? wait_slot  : task_slot;
    assign next_epoch = waiting ? wait_epoch : task_epoch;
    assign next_base  = waiting ? wait_base  : task_base;

    // ----------------------------------------------------------------------
    // Task kind
    // ----------------------------------------------------------------------

    // Error and empty tasks pass through the merge pipeline as a lone final
    // token, so every count leaves in start order.
    logic too_long_a;
    logic too_long_b;
    logic next_error;
    logic next_empty;
    logic next_to_probe;

    // A waiting task's length flags are worked out when it is stored, so
    // that only a flag select stands between waiting_start and the start.
    logic zero_a;
    logic zero_b;

    assign too_long_a    = waiting_start ? wait_long_a : (task_len_a > 10'd512);
    assign too_long_b    = waiting_start ? wait_long_b : (task_len_b > 10'd512);
    assign zero_a        = waiting_start ? wait_zero_a : (task_len_a == 10'd0);
    assign zero_b        = waiting_start ? wait_zero_b : (task_len_b == 10'd0);
    assign next_error    = too_long_b || (!next_probe && too_long_a);
    assign next_empty    = zero_b || (!next_probe && zero_a);
    assign next_to_probe = next_probe && !next_error && !next_empty;

    // ----------------------------------------------------------------------
    // Start
    // ----------------------------------------------------------------------

    // A merge waits for the probe unit to finish, and a probe task waits for
    // the merge pipeline to drain, so the two never meet on list b or on
    // the count port.
    logic started;

    assign merge_start = next_valid && !next_to_probe && merge_ready && probe_ready;
    assign probe_start = next_valid && next_to_probe && merge_drained && probe_ready;
    assign started     = merge_start || probe_start;

    assign start_half  = next_half;
    assign start_epoch = next_epoch;
    assign start_error = next_error;
    assign start_empty = next_empty;
    assign start_len_a = next_len_a;
    assign start_len_b = next_len_b;
    assign start_slot  = next_slot;
    assign start_base  = next_base;

    // ----------------------------------------------------------------------
    // Hold
    // ----------------------------------------------------------------------

    logic store;
    logic clk_wait;

    assign store = task_valid && (waiting || !started);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting        <= 1'b0;
            waiting_start  <= 1'b0;
            waiting_length <= 1'b0;
        end else if (store) begin
            waiting        <= 1'b1;
            waiting_start  <= 1'b1;
            waiting_length <= 1'b1;
        end else if (started) begin
            waiting        <= 1'b0;
            waiting_start  <= 1'b0;
            waiting_length <= 1'b0;
        end
    end

    // The base has no reset and shares the gate, so it also loads while
    // reset is asserted. Nothing reads it before the next store.
    sie_clock_gate u_wait_gate (
        .clk       (clk),
        .enable    (store || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_wait)
    );

    always_ff @(posedge clk_wait) begin
        if (!rst_n) begin
            wait_half   <= 1'b0;
            wait_probe  <= 1'b0;
            wait_len_a  <= 10'd0;
            wait_len_b  <= 10'd0;
            wait_slot   <= 2'd0;
            wait_epoch  <= 1'b0;
            wait_long_a <= 1'b0;
            wait_long_b <= 1'b0;
            wait_zero_a <= 1'b0;
            wait_zero_b <= 1'b0;
        end else begin
            wait_half   <= task_half;
            wait_probe  <= task_probe;
            wait_len_a  <= task_len_a;
            wait_len_b  <= task_len_b;
            wait_slot   <= task_slot;
            wait_epoch  <= task_epoch;
            wait_long_a <= task_len_a > 10'd512;
            wait_long_b <= task_len_b > 10'd512;
            wait_zero_a <= task_len_a == 10'd0;
            wait_zero_b <= task_len_b == 10'd0;
        end
    end

    always_ff @(posedge clk_wait) begin
        wait_base <= task_base;
    end

    // ----------------------------------------------------------------------
    // Count return
    // ----------------------------------------------------------------------

    // The start rules above keep the two results from meeting in one cycle.
    assign count_valid = merge_result_valid || probe_result_valid;
    assign count_half  = probe_result_valid ? probe_result_half  : merge_result_half;
    assign count_value = probe_result_valid ? probe_result_count : merge_result_count;
    assign count_error = !probe_result_valid && merge_result_error;
    assign count_epoch = probe_result_valid ? probe_result_epoch : merge_result_epoch;

endmodule
