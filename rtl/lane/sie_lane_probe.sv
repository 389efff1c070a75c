// ==========================================================================
// sie_lane_probe.sv: hub bitmap probes of a probe task
// ==========================================================================

module sie_lane_probe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start,
    input  logic         start_half,
    input  logic         start_epoch,
    input  logic [1:0]   start_slot,
    input  logic [31:0]  start_base,
    input  logic [9:0]   start_length,
    output logic         ready,

    output logic         read_enable,
    output logic         read_half,
    output logic [5:0]   read_address,
    input  logic [255:0] read_data,

    input  logic         credit_return,
    input  logic         response_valid,
    input  logic         response_hit,
    output logic         request_valid,
    output logic [1:0]   request_slot,
    output logic [15:0]  request_index,

    output logic         result_valid,
    output logic         result_half,
    output logic         result_epoch,
    output logic [9:0]   result_count
);

    // ----------------------------------------------------------------------
    // Task registers
    // ----------------------------------------------------------------------

    logic        active;
    logic        task_half;
    logic        task_epoch;
    logic [1:0]  task_slot;
    logic [31:0] task_base;
    logic [9:0]  task_length;
    logic [9:0]  task_last;
    logic        finish;
    logic        clk_task;

    // The base has no reset and shares the gate, so it also loads while
    // reset is asserted. Nothing reads it before the next start.
    sie_clock_gate u_task_gate (
        .clk       (clk),
        .enable    (start || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_task)
    );

    always_ff @(posedge clk_task) begin
        if (!rst_n) begin
            task_half   <= 1'b0;
            task_epoch  <= 1'b0;
            task_slot   <= 2'd0;
            task_length <= 10'd0;
            task_last   <= 10'd0;
        end else begin
            task_half   <= start_half;
            task_epoch  <= start_epoch;
            task_slot   <= start_slot;
            task_length <= start_length;
            task_last   <= start_length - 10'd1;
        end
    end

    always_ff @(posedge clk_task) begin
        task_base <= start_base;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finish) begin
            active <= 1'b0;
        end
    end

    assign ready = !active;

    // ----------------------------------------------------------------------
    // Word fetch
    // ----------------------------------------------------------------------

    // The memory output holds the current word. The next word is read on
    // the edge that takes the last ID of this one, so IDs flow one a cycle
    // without a word register.
    logic       stall;
    logic       word_valid;
    logic [2:0] position;
    logic [9:0] taken;
    logic [5:0] read_pointer;
    logic       take;
    logic       take_last;
    logic       refill;
    logic       clk_fetch;

    assign take         = word_valid && !stall;
    assign take_last    = (taken == task_last);
    assign refill       = take && (position == 3'd7) && !take_last;
    assign read_enable  = start || refill;
    assign read_half    = start ? start_half : task_half;
    assign read_address = start ? 6'd0 : read_pointer;

    sie_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (take || start || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_fetch)
    );

    always_ff @(posedge clk_fetch) begin
        if (!rst_n) begin
            word_valid   <= 1'b0;
            position     <= 3'd0;
            taken        <= 10'd0;
            read_pointer <= 6'd0;
        end else if (start) begin
            word_valid   <= 1'b1;
            position     <= 3'd0;
            taken        <= 10'd0;
            read_pointer <= 6'd1;
        end else begin
            word_valid <= !take_last;
            position   <= position + 3'd1;
            taken      <= taken + 10'd1;
            if (refill) begin
                read_pointer <= read_pointer + 6'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Bit index and range check
    // ----------------------------------------------------------------------

    logic        select_valid;
    logic [31:0] select_id;
    logic [16:0] offset_low;
    logic        borrow;
    logic [15:0] high_differ;
    logic        high_equal;
    logic        high_next;
    logic        in_range;
    logic        check_valid;
    logic        check_in_range;
    logic [15:0] check_index;
    logic        clk_select;

    // (ID - base) mod 2^32 is below 65536 exactly when the ID's high half
    // is the base's high half plus the borrow of the low halves, modulo
    // 2^16. Neither half has a carry into the other.
    assign offset_low  = {1'b0, select_id[15:0]} - {1'b0, task_base[15:0]};
    assign borrow      = offset_low[16];
    assign high_differ = select_id[31:16] ^ task_base[31:16];
    assign high_equal  = (high_differ == 16'd0);

    // The ID's high half is the base's plus one when the bits that differ
    // are a run from bit 0 and the ID has a one only at the run's top bit.
    // A run through bit 15 is also the wrap of 0xFFFF to 0x0000.
    always_comb begin
        high_next = high_differ[0];
        for (int index = 0; index < 15; index++) begin
            if (high_differ[index + 1] && !high_differ[index]) begin
                high_next = 1'b0;
            end
            if (high_differ[index] && (high_differ[index + 1] == select_id[16 + index])) begin
                high_next = 1'b0;
            end
        end
    end

    assign in_range = borrow ? high_next : high_equal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_valid   <= 1'b0;
            check_valid    <= 1'b0;
            check_in_range <= 1'b0;
        end else if (!stall) begin
            select_valid   <= take;
            check_valid    <= select_valid;
            check_in_range <= in_range;
        end
    end

    sie_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (!stall),
        .scan_en   (scan_en),
        .clk_gated (clk_select)
    );

    always_ff @(posedge clk_select) begin
        select_id   <= read_data[position*32 +: 32];
        check_index <= offset_low[15:0];
    end

    // ----------------------------------------------------------------------
    // Request issue and credits
    // ----------------------------------------------------------------------

    // The empty flag is kept beside the count so that the stall, which
    // holds the whole ID pipeline, starts from a register.
    logic [3:0] credits;
    logic [3:0] credits_next;
    logic       credits_empty;
    logic       issue;
    logic       handled;

    assign stall        = check_valid && check_in_range && credits_empty;
    assign issue        = check_valid && check_in_range && !credits_empty;
    assign handled      = check_valid && !stall;
    assign credits_next = credits - 4'(issue) + 4'(credit_return);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits       <= 4'd8;
            credits_empty <= 1'b0;
        end else begin
            credits       <= credits_next;
            credits_empty <= (credits_next == 4'd0);
        end
    end

    assign request_valid = issue;
    assign request_slot  = task_slot;
    assign request_index = check_index;

    // ----------------------------------------------------------------------
    // Answers and completion
    // ----------------------------------------------------------------------

    logic [9:0] handled_count;
    logic [4:0] outstanding_low;
    logic [4:0] outstanding_high;
    logic       outstanding_carry_up;
    logic       outstanding_carry_down;
    logic       outstanding_zero;
    logic [9:0] hits;
    logic       hit;
    logic       clk_handled;
    logic       clk_hits;
    logic       clk_result;

    // Open requests, split at bit 5. The low part's wrap is registered and
    // taken by the high part one edge later. The count reads zero only with
    // both parts and a pending carry at zero, so a task never finishes
    // before its last answer.
    assign outstanding_zero = (outstanding_low == 5'd0) && !outstanding_carry_up
                              && (outstanding_high == 5'd0);

    assign finish = active && (handled_count == task_length) && outstanding_zero;
    assign hit    = response_valid && response_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding_low        <= 5'd0;
            outstanding_carry_up   <= 1'b0;
            outstanding_carry_down <= 1'b0;
            outstanding_high       <= 5'd0;
        end else begin
            outstanding_low        <= outstanding_low + 5'(issue) - 5'(response_valid);
            outstanding_carry_up   <= issue && !response_valid && (outstanding_low == 5'd31);
            outstanding_carry_down <= response_valid && !issue && (outstanding_low == 5'd0);
            outstanding_high       <= outstanding_high + 5'(outstanding_carry_up) - 5'(outstanding_carry_down);
        end
    end

    sie_clock_gate u_handled_gate (
        .clk       (clk),
        .enable    (handled || start || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_handled)
    );

    always_ff @(posedge clk_handled) begin
        if (!rst_n || start) begin
            handled_count <= 10'd0;
        end else begin
            handled_count <= handled_count + 10'd1;
        end
    end

    sie_clock_gate u_hits_gate (
        .clk       (clk),
        .enable    (hit || finish || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_hits)
    );

    always_ff @(posedge clk_hits) begin
        if (!rst_n || finish) begin
            hits <= 10'd0;
        end else begin
            hits <= hits + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= finish;
        end
    end

    sie_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (finish || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_result)
    );

    always_ff @(posedge clk_result) begin
        if (!rst_n) begin
            result_half  <= 1'b0;
            result_epoch <= 1'b0;
            result_count <= 10'd0;
        end else begin
            result_half  <= task_half;
            result_epoch <= task_epoch;
            result_count <= hits;
        end
    end

endmodule
