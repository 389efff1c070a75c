// ==========================================================================
// sie_lane_control.sv: task order, unit start and count return
// ==========================================================================

module sie_lane_control (
    input  logic        clk,
    input  logic        rst_n,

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
    // Held tasks, one per half
    // ----------------------------------------------------------------------

    logic [1:0]  held;
    logic        oldest;
    logic        held_probe [2];
    logic [9:0]  held_len_a [2];
    logic [9:0]  held_len_b [2];
    logic [1:0]  held_slot  [2];
    logic        held_epoch [2];
    logic [31:0] held_base  [2];

    // ----------------------------------------------------------------------
    // Next task
    // ----------------------------------------------------------------------

    // A task waiting in a half goes first. With none waiting, a task from
    // the port starts in the cycle after it is seen, without being held.
    logic        waiting;
    logic        head;
    logic        next_valid;
    logic        next_half;
    logic        next_probe;
    logic [9:0]  next_len_a;
    logic [9:0]  next_len_b;
    logic [1:0]  next_slot;
    logic        next_epoch;
    logic [31:0] next_base;

    assign waiting    = held[0] || held[1];
    assign head       = (held == 2'b11) ? oldest : held[1];
    assign next_valid = waiting || task_valid;
    assign next_half  = waiting ? head : task_half;
    assign next_probe = waiting ? held_probe[head] : task_probe;
    assign next_len_a = waiting ? held_len_a[head] : task_len_a;
    assign next_len_b = waiting ? held_len_b[head] : task_len_b;
    assign next_slot  = waiting ? held_slot[head]  : task_slot;
    assign next_epoch = waiting ? held_epoch[head] : task_epoch;
    assign next_base  = waiting ? held_base[head]  : task_base;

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

    assign too_long_a    = next_len_a > 10'd512;
    assign too_long_b    = next_len_b > 10'd512;
    assign next_error    = too_long_b || (!next_probe && too_long_a);
    assign next_empty    = (next_len_b == 10'd0) || (!next_probe && (next_len_a == 10'd0));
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

    logic       store;
    logic [1:0] held_next;

    assign store = task_valid && !(started && !waiting);

    always_comb begin
        held_next = held;
        if (started && waiting) begin
            held_next[head] = 1'b0;
        end
        if (store) begin
            held_next[task_half] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held   <= 2'b00;
            oldest <= 1'b0;
        end else begin
            held <= held_next;
            if (held_next != 2'b11) begin
                oldest <= held_next[1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int h = 0; h < 2; h++) begin
                held_probe[h] <= 1'b0;
                held_len_a[h] <= 10'd0;
                held_len_b[h] <= 10'd0;
                held_slot[h]  <= 2'd0;
                held_epoch[h] <= 1'b0;
            end
        end else if (store) begin
            held_probe[task_half] <= task_probe;
            held_len_a[task_half] <= task_len_a;
            held_len_b[task_half] <= task_len_b;
            held_slot[task_half]  <= task_slot;
            held_epoch[task_half] <= task_epoch;
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            held_base[task_half] <= task_base;
        end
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
