// ==========================================================================
// sie_dispatcher.sv: lane choice, staging and slot use counts
// ==========================================================================

module sie_dispatcher (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic [31:0]   task_hub,
    input  logic          task_probe,
    input  logic [9:0]    task_len_a,
    input  logic [9:0]    task_len_b,
    input  logic [6:0]    task_beats_a,
    input  logic          task_alloc,
    input  logic          task_reject,
    input  logic          task_start,
    input  logic          task_abort,
    input  logic          stage_beat,
    input  logic [255:0]  stage_data,
    output logic          lane_free,
    output logic          slot_found,
    output logic [3:0]    slot_idle,

    input  logic [31:0]   range_base,
    input  logic [127:0]  slot_hub,
    input  logic [3:0]    slot_valid,

    input  logic          open_tag,
    input  logic [3:0]    release_valid,
    input  logic [3:0]    release_half,
    output logic          direct_valid,
    output logic          direct_tag,

    output logic [3:0]    lane_stage_valid,
    output logic [3:0]    lane_stage_half,
    output logic [3:0]    lane_stage_list,
    output logic [23:0]   lane_stage_addr,
    output logic [1023:0] lane_stage_data,
    output logic [3:0]    lane_task_valid,
    output logic [3:0]    lane_task_half,
    output logic [3:0]    lane_task_probe,
    output logic [39:0]   lane_task_len_a,
    output logic [39:0]   lane_task_len_b,
    output logic [7:0]    lane_task_slot,
    output logic [127:0]  lane_task_base,
    output logic [3:0]    lane_task_epoch
);

    // Task fields ride in the low payload bits of the lane's stage register,
    // which carries no list beat in the cycle of task_valid
    localparam int BASE_LSB  = 0;
    localparam int LEN_A_LSB = 32;
    localparam int LEN_B_LSB = 42;
    localparam int SLOT_LSB  = 52;
    localparam int PROBE_BIT = 54;
    localparam int EPOCH_BIT = 55;
    localparam int TASK_BITS = 56;

    logic [3:0]   slot_match;
    logic [1:0]   slot_index;
    logic [1:0]   slot_index_next;

    logic [7:0]   busy;
    logic [7:0]   busy_next;
    logic [3:0]   has_free;
    logic [1:0]   next_lane;
    logic [1:0]   chosen_lane;
    logic         chosen_half;

    logic [7:0]   record_probe;
    logic [15:0]  record_slot;
    logic [15:0]  in_use;

    logic         clk_task;
    logic [1:0]   current_lane;
    logic         current_half;
    logic         current_probe;
    logic [1:0]   current_slot;
    logic         current_tag;
    logic [9:0]   current_len_a;
    logic [9:0]   current_len_b;
    logic [6:0]   current_beats_a;
    logic         current_list;
    logic [5:0]   current_address;
    logic         start_pending;

    logic [255:0] payload;

    // ----------------------------------------------------------------------
    // Slot lookup
    // ----------------------------------------------------------------------

    always_comb begin
        slot_index_next = 2'd0;
        for (int s = 3; s >= 0; s--) begin
            slot_match[s] = slot_valid[s] && slot_hub[32 * s +: 32] == task_hub;
            if (slot_match[s]) begin
                slot_index_next = 2'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_found <= 1'b0;
            slot_index <= 2'd0;
        end else begin
            slot_found <= |slot_match;
            slot_index <= slot_index_next;
        end
    end

    // ----------------------------------------------------------------------
    // Lane choice
    // ----------------------------------------------------------------------

    always_comb begin
        logic found;
        logic [1:0] lane;
        found       = 1'b0;
        chosen_lane = next_lane;
        for (int l = 0; l < 4; l++) begin
            has_free[l] = !(busy[2 * l] & busy[2 * l + 1]);
        end
        for (int i = 0; i < 4; i++) begin
            lane = next_lane + 2'(i);
            if (!found && has_free[lane]) begin
                found       = 1'b1;
                chosen_lane = lane;
            end
        end
        chosen_half = busy[2 * chosen_lane];
    end

    assign lane_free = |has_free;

    always_comb begin
        busy_next = busy;
        for (int l = 0; l < 4; l++) begin
            if (release_valid[l]) begin
                busy_next[2 * l + 32'(release_half[l])] = 1'b0;
            end
        end
        if (task_abort) begin
            busy_next[{current_lane, current_half}] = 1'b0;
        end
        if (task_alloc) begin
            busy_next[{chosen_lane, chosen_half}] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy      <= 8'd0;
            next_lane <= 2'd0;
        end else begin
            busy <= busy_next;
            if (task_alloc) begin
                next_lane <= chosen_lane + 2'd1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Task records and slot use counts
    // ----------------------------------------------------------------------

    // One record for each lane half, written at a constant position. A
    // part-select write at a variable position flattens to a select with a
    // negative start, and the simulator wraps that start into range, so the
    // write is lost.
    for (genvar r = 0; r < 8; r++) begin : g_record
        logic       write;
        logic       clk_record;
        logic       probe;
        logic [1:0] slot;

        assign write = task_alloc && {chosen_lane, chosen_half} == 3'(r);

        sie_clock_gate u_record_gate (
            .clk       (clk),
            .enable    (write || !rst_n),
            .scan_en   (scan_en),
            .clk_gated (clk_record)
        );

        always_ff @(posedge clk_record) begin
            if (!rst_n) begin
                probe <= 1'b0;
            end else begin
                probe <= task_probe;
            end
        end

        always_ff @(posedge clk_record) begin
            slot <= slot_index;
        end

        assign record_probe[r]         = probe;
        assign record_slot[2 * r +: 2] = slot;
    end

    for (genvar s = 0; s < 4; s++) begin : g_in_use
        logic       increment;
        logic [2:0] decrement;

        always_comb begin
            logic [2:0] index;
            increment = task_alloc && task_probe && slot_index == 2'(s);
            decrement = 3'd0;
            for (int l = 0; l < 4; l++) begin
                index = {2'(l), release_half[l]};
                if (release_valid[l] && record_probe[index]
                    && record_slot[2 * index +: 2] == 2'(s)) begin
                    decrement = decrement + 3'd1;
                end
            end
            if (task_abort && current_probe && current_slot == 2'(s)) begin
                decrement = decrement + 3'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                in_use[4 * s +: 4] <= 4'd0;
            end else begin
                in_use[4 * s +: 4] <= in_use[4 * s +: 4] + 4'(increment) - 4'(decrement);
            end
        end

        assign slot_idle[s] = in_use[4 * s +: 4] == 4'd0;
    end

    // ----------------------------------------------------------------------
    // Task being staged
    // ----------------------------------------------------------------------

    sie_clock_gate u_task_gate (
        .clk       (clk),
        .enable    (task_alloc || !rst_n),
        .scan_en   (scan_en),
        .clk_gated (clk_task)
    );

    always_ff @(posedge clk_task) begin
        if (!rst_n) begin
            current_lane  <= 2'd0;
            current_half  <= 1'b0;
            current_probe <= 1'b0;
            current_slot  <= 2'd0;
            current_tag   <= 1'b0;
        end else begin
            current_lane  <= chosen_lane;
            current_half  <= chosen_half;
            current_probe <= task_probe;
            current_slot  <= slot_index;
            current_tag   <= open_tag;
        end
    end

    always_ff @(posedge clk_task) begin
        current_len_a   <= task_len_a;
        current_len_b   <= task_len_b;
        current_beats_a <= task_beats_a;
    end

    // List a words, then list b
    always_ff @(posedge clk) begin
        if (task_alloc) begin
            current_list    <= task_probe || task_beats_a == 7'd0;
            current_address <= 6'd0;
        end else if (stage_beat) begin
            if (!current_list && {1'b0, current_address} + 7'd1 == current_beats_a) begin
                current_list    <= 1'b1;
                current_address <= 6'd0;
            end else begin
                current_address <= current_address + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
        end else begin
            start_pending <= task_start;
        end
    end

    // ----------------------------------------------------------------------
    // Direct completions
    // ----------------------------------------------------------------------

    // Refused and cut tasks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            direct_valid <= 1'b0;
            direct_tag   <= 1'b0;
        end else begin
            direct_valid <= task_reject | task_abort;
            direct_tag   <= task_abort ? current_tag : open_tag;
        end
    end

    // ----------------------------------------------------------------------
    // Lane stage registers
    // ----------------------------------------------------------------------

    always_comb begin
        payload = stage_data;
        if (start_pending) begin
            payload[TASK_BITS - 1:0] = {current_tag,
                                        current_probe,
                                        current_slot,
                                        current_len_b,
                                        current_len_a,
                                        range_base};
        end
    end

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [255:0] payload_q;

        sie_stage_register u_stage_register (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .load_stage  (stage_beat && current_lane == 2'(l)),
            .load_task   (start_pending && current_lane == 2'(l)),
            .half        (current_half),
            .list        (current_list),
            .address     (current_address),
            .payload     (payload),
            .stage_valid (lane_stage_valid[l]),
            .task_valid  (lane_task_valid[l]),
            .half_q      (lane_stage_half[l]),
            .list_q      (lane_stage_list[l]),
            .address_q   (lane_stage_addr[6 * l +: 6]),
            .payload_q   (payload_q)
        );

        assign lane_stage_data[256 * l +: 256] = payload_q;
        assign lane_task_half[l]               = lane_stage_half[l];
        assign lane_task_base[32 * l +: 32]    = payload_q[BASE_LSB +: 32];
        assign lane_task_len_a[10 * l +: 10]   = payload_q[LEN_A_LSB +: 10];
        assign lane_task_len_b[10 * l +: 10]   = payload_q[LEN_B_LSB +: 10];
        assign lane_task_slot[2 * l +: 2]      = payload_q[SLOT_LSB +: 2];
        assign lane_task_probe[l]              = payload_q[PROBE_BIT];
        assign lane_task_epoch[l]              = payload_q[EPOCH_BIT];
    end

endmodule
