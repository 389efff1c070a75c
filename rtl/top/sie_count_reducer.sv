// ==========================================================================
// sie_count_reducer.sv: epoch totals and result message stream
// ==========================================================================

module sie_count_reducer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  count_valid,
    input  logic [3:0]  count_half,
    input  logic [39:0] count_value,
    input  logic [3:0]  count_error,
    input  logic [3:0]  count_epoch,
    output logic [3:0]  release_valid,
    output logic [3:0]  release_half,

    input  logic        task_issue,
    input  logic        direct_valid,
    input  logic        direct_tag,
    input  logic        flush,
    output logic        open_tag,
    output logic [7:0]  open_epoch,
    output logic        flush_pending,
    output logic        tasks_idle,

    input  logic        message_valid,
    input  logic [1:0]  message_user,
    input  logic        message_flag,
    input  logic [39:0] message_data,
    output logic        message_space,

    output logic        queue_valid,
    output logic [1:0]  queue_user,
    output logic [56:0] queue_data,
    input  logic        queue_ready
);

    localparam int         DEPTH      = 3;
    localparam logic [1:0] USER_TOTAL = 2'd0;

    // Lane counts at the hub end
    logic [3:0]  lane_valid;
    logic [39:0] lane_value;
    logic [3:0]  lane_error;
    logic [3:0]  lane_epoch;

    // Per-epoch partial sums, indexed by the epoch tag
    logic [10:0] pair_low      [2];
    logic [10:0] pair_high     [2];
    logic [2:0]  partial_count [2];
    logic        partial_error [2];

    // Open epoch and the one being flushed. The total is split at bit 16 and
    // the upper part takes the carry a cycle later, to keep the add short.
    logic [15:0] total_low  [2];
    logic [31:0] total_high [2];
    logic        total_carry[2];
    logic        total_error[2];
    logic [4:0]  outstanding[2];
    logic        flush_tag;
    logic        send_total;
    logic        clk_epoch;

    // Message queue; entry 0 feeds the result slice
    logic [1:0]       entry_user [DEPTH];
    logic [56:0]      entry_data [DEPTH];
    logic             push;
    logic [1:0]       push_user;
    logic [56:0]      push_data;
    logic             pop;
    logic [1:0]       entry_count;

    // ----------------------------------------------------------------------
    // Count registers
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 4'd0;
        end else begin
            lane_valid <= count_valid;
        end
    end

    always_ff @(posedge clk) begin
        release_half <= count_half;
        lane_value   <= count_value;
        lane_error   <= count_error;
        lane_epoch   <= count_epoch;
    end

    assign release_valid = lane_valid;

    // ----------------------------------------------------------------------
    // Partial sums
    // ----------------------------------------------------------------------

    for (genvar e = 0; e < 2; e++) begin : g_partial
        logic [9:0] value [4];
        logic [2:0] finished;
        logic       error;

        always_comb begin
            finished = 3'd0;
            error    = 1'b0;
            for (int l = 0; l < 4; l++) begin
                value[l] = 10'd0;
                if (lane_valid[l] && lane_epoch[l] == 1'(e)) begin
                    value[l] = lane_value[10 * l +: 10];
                    finished = finished + 3'd1;
                    error    = error | lane_error[l];
                end
            end
            if (direct_valid && direct_tag == 1'(e)) begin
                finished = finished + 3'd1;
                error    = 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                partial_count[e] <= 3'd0;
                partial_error[e] <= 1'b0;
            end else begin
                partial_count[e] <= finished;
                partial_error[e] <= error;
            end
        end

        always_ff @(posedge clk) begin
            pair_low[e]  <= 11'(value[0]) + 11'(value[1]);
            pair_high[e] <= 11'(value[2]) + 11'(value[3]);
        end
    end

    // ----------------------------------------------------------------------
    // Epoch totals
    // ----------------------------------------------------------------------

    assign open_tag   = open_epoch[0];
    assign flush_tag  = !open_epoch[0];
    assign tasks_idle = outstanding[0] == 5'd0 && outstanding[1] == 5'd0;

    // A zero count of the flushed epoch also means its sums are all in
    assign send_total = flush_pending && outstanding[flush_tag] == 5'd0 && !total_carry[flush_tag]
                     && message_space;

    sie_clock_gate u_epoch_gate (
        .clk       (clk),
        .enable    (flush || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_epoch)
    );

    always_ff @(posedge clk_epoch) begin
        if (!rst_n) begin
            open_epoch <= 8'd0;
        end else begin
            open_epoch <= open_epoch + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else if (flush) begin
            flush_pending <= 1'b1;
        end else if (send_total) begin
            flush_pending <= 1'b0;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_epoch
        logic [16:0] low_sum;
        logic        accumulate;
        logic        clear;
        logic        clk_total;
        logic [15:0] low;
        logic        carry;
        logic [31:0] high;
        logic        error;

        assign low_sum = 17'(total_low[e]) + 17'(pair_low[e]) + 17'(pair_high[e]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                outstanding[e] <= 5'd0;
            end else begin
                outstanding[e] <= outstanding[e] + 5'(task_issue && open_tag == 1'(e))
                                - 5'(partial_count[e]);
            end
        end

        // The pair sums and the error are zero in a cycle after no count of
        // this epoch, so the total changes only after one or with a carry
        assign accumulate = partial_count[e] != 3'd0 || total_carry[e];
        assign clear      = send_total && flush_tag == 1'(e);

        sie_clock_gate u_total_gate (
            .clk       (clk),
            .enable    (accumulate || clear || !rst_n),
            .scan_en   (scan_en),
            .clk_gated (clk_total)
        );

        always_ff @(posedge clk_total) begin
            if (!rst_n || clear) begin
                low   <= 16'd0;
                carry <= 1'b0;
                high  <= 32'd0;
                error <= 1'b0;
            end else begin
                low   <= low_sum[15:0];
                carry <= low_sum[16];
                high  <= high + 32'(carry);
                error <= error | partial_error[e];
            end
        end

        assign total_low[e]   = low;
        assign total_carry[e] = carry;
        assign total_high[e]  = high;
        assign total_error[e] = error;
    end

    // ----------------------------------------------------------------------
    // Message queue
    // ----------------------------------------------------------------------

    // A total and a decoder message never meet: the decoder holds its
    // messages while a flush is pending
    assign push          = send_total | message_valid;
    assign push_user     = send_total ? USER_TOTAL : message_user;
    // Bits 62:56 are 0 in every message kind, so the queue leaves them out
    assign push_data     = send_total ? {total_error[flush_tag], open_epoch - 8'd1,
                                         total_high[flush_tag], total_low[flush_tag]}
                                      : {message_flag, 16'd0, message_data};
    assign pop           = entry_count != 2'd0 && queue_ready;
    assign message_space = entry_count != 2'(DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_count <= 2'd0;
        end else begin
            entry_count <= entry_count + 2'(push) - 2'(pop);
        end
    end

    // Both next states of each entry are ready before the pop is known,
    // which then only steers the last mux
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        write;
        logic [1:0]  hold_user;
        logic [56:0] hold_data;
        logic [1:0]  shift_user;
        logic [56:0] shift_data;
        logic        clk_entry;
        logic [56:0] data;

        assign write = push && entry_count == 2'(e);

        always_comb begin
            hold_user  = entry_user[e];
            hold_data  = entry_data[e];
            shift_user = entry_user[e < DEPTH - 1 ? e + 1 : e];
            shift_data = entry_data[e < DEPTH - 1 ? e + 1 : e];
            if (write) begin
                hold_user = push_user;
                hold_data = push_data;
            end
            if (push && entry_count == 2'(e + 1)) begin
                shift_user = push_user;
                shift_data = push_data;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_user[e] <= 2'd0;
            end else if (pop) begin
                entry_user[e] <= shift_user;
            end else begin
                entry_user[e] <= hold_user;
            end
        end

        // The data bank is open while the queue holds a message or takes
        // one, and keeps its hold term for a cycle without a pop
        sie_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (entry_count != 2'd0 || write),
            .scan_en   (scan_en),
            .clk_gated (clk_entry)
        );

        always_ff @(posedge clk_entry) begin
            if (pop) begin
                data <= shift_data;
            end else begin
                data <= hold_data;
            end
        end

        assign entry_data[e] = data;
    end

    // ----------------------------------------------------------------------
    // Queue head
    // ----------------------------------------------------------------------

    assign queue_valid = entry_count != 2'd0;
    assign queue_user  = entry_user[0];
    assign queue_data  = entry_data[0];

endmodule
