// ==========================================================================
// reducer_gates_tb.sv: count reducer total gate enables against their rule
// ==========================================================================

`timescale 1ns/1ps

module reducer_gates_tb;

    localparam int LANES       = 4;
    localparam int HALVES      = 2;
    localparam int QUEUE_DEPTH = 3;
    localparam int COUNT_LIMIT = 512;
    localparam int DIRECT_OPEN = 4;
    localparam int EDGE_LIMIT  = 100000;

    // Low half of a total whose next count of 512 must carry
    localparam int CARRY_EDGE  = 65536 - COUNT_LIMIT;

    // ======================================================================
    // Ports
    // ======================================================================
    // An initial value rather than an assignment, so that no edge is seen at
    // time zero in a four-state simulator.
    logic        clk = 1'b0;
    logic        rst_n;
    logic        scan_en;

    logic [3:0]  count_valid;
    logic [3:0]  count_half;
    logic [39:0] count_value;
    logic [3:0]  count_error;
    logic [3:0]  count_epoch;
    logic [3:0]  release_valid;
    logic [3:0]  release_half;

    logic        task_issue;
    logic        direct_valid;
    logic        direct_tag;
    logic        flush;
    logic        open_tag;
    logic [7:0]  open_epoch;
    logic        flush_pending;
    logic        tasks_idle;

    logic        message_valid;
    logic [1:0]  message_user;
    logic        message_flag;
    logic [39:0] message_data;
    logic        message_space;

    logic        queue_valid;
    logic [1:0]  queue_user;
    logic [56:0] queue_data;
    logic        queue_ready;

    sie_count_reducer dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .count_valid   (count_valid),
        .count_half    (count_half),
        .count_value   (count_value),
        .count_error   (count_error),
        .count_epoch   (count_epoch),
        .release_valid (release_valid),
        .release_half  (release_half),
        .task_issue    (task_issue),
        .direct_valid  (direct_valid),
        .direct_tag    (direct_tag),
        .flush         (flush),
        .open_tag      (open_tag),
        .open_epoch    (open_epoch),
        .flush_pending (flush_pending),
        .tasks_idle    (tasks_idle),
        .message_valid (message_valid),
        .message_user  (message_user),
        .message_flag  (message_flag),
        .message_data  (message_data),
        .message_space (message_space),
        .queue_valid   (queue_valid),
        .queue_user    (queue_user),
        .queue_data    (queue_data),
        .queue_ready   (queue_ready)
    );

    // ======================================================================
    // Total gates and banks inside the reducer
    // ======================================================================
    logic [1:0]  gate_enable;
    logic [1:0]  gated_clock;
    logic [49:0] total_bank [2];
    int          gated_edges [2];

    assign gate_enable[0] = dut.g_epoch[0].u_total_gate.enable;
    assign gate_enable[1] = dut.g_epoch[1].u_total_gate.enable;
    assign gated_clock[0] = dut.g_epoch[0].u_total_gate.clk_gated;
    assign gated_clock[1] = dut.g_epoch[1].u_total_gate.clk_gated;
    assign total_bank[0]  = {dut.g_epoch[0].error, dut.g_epoch[0].high, dut.g_epoch[0].carry,
                             dut.g_epoch[0].low};
    assign total_bank[1]  = {dut.g_epoch[1].error, dut.g_epoch[1].high, dut.g_epoch[1].carry,
                             dut.g_epoch[1].low};

    for (genvar e = 0; e < 2; e++) begin : g_gate
        int edges;

        always @(posedge gated_clock[e]) begin
            edges <= edges + 1;
        end

        assign gated_edges[e] = edges;
    end

    // ======================================================================
    // Random source
    // ======================================================================
    int        seed;
    bit [63:0] random_state;

    function automatic bit [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random32() % 32'(limit));
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    function automatic bit rare_chance(int per_mille);
        return random_below(1000) < per_mille;
    endfunction

    // ======================================================================
    // Bench state
    // ======================================================================
    typedef struct {
        bit       tag;
        bit [9:0] value;
        bit       error;
        bit       half;
        int       due;
    } count_task_t;

    typedef struct {
        bit [1:0]  user;
        bit [63:0] data;
    } message_t;

    // Tasks in flight, and what the decoder and sink do
    count_task_t lane_tasks [LANES][$];
    count_task_t direct_tasks[$];
    int          issue_percent;
    int          reject_percent;
    int          abort_percent;
    int          delay_low;
    int          delay_high;
    int          flush_per_mille;
    int          message_percent;
    int          ready_percent;
    int          stall_percent;
    int          stall_left;
    int          reset_per_mille;
    int          reset_left;
    int          epoch_size;
    int          epoch_target;
    bit          steer_carry;
    bit          steer_flush;
    bit          draining;
    bit          reset_ended;

    // Cycle model of the reducer's registers, from what the bench drove
    bit [3:0]    model_lane_valid;
    bit [3:0]    model_lane_half;
    bit [9:0]    model_lane_value [LANES];
    bit [3:0]    model_lane_error;
    bit [3:0]    model_lane_epoch;
    int          model_partial_count [2];
    int          model_partial_sum [2];
    bit          model_partial_error [2];
    bit [15:0]   model_low [2];
    bit          model_carry [2];
    bit [31:0]   model_high [2];
    bit          model_error [2];
    int          model_outstanding [2];
    bit [7:0]    model_open_epoch;
    bit          model_flush_pending;
    bit [7:0]    flushed_epoch;
    message_t    model_queue[$];

    // Plain sums of each epoch's counts, kept when the task is issued
    longint      epoch_sum [2];
    bit          epoch_error [2];

    // Judged at each rising edge, then at the falling edge after it
    bit [1:0]    enable_at_edge;
    int          edges_seen [2];
    logic [49:0] bank_seen [2];

    int          edge_number;
    int          checks_from;
    int          errors;
    bit          run_done;

    // Cases that the run must reach, and its figures
    int          loads [2];
    int          closed_cycles [2];
    int          idle_loads [2];
    int          carry_with_count [2];
    int          carry_alone [2];
    int          totals_sent [2];
    int          enable_checks;
    int          send_held_by_carry;
    int          send_held_by_space;
    int          both_epochs_counted;
    int          resets;
    int          resets_in_traffic;
    int          resets_with_carry;
    int          resets_with_flush;
    int          first_cycle_actions;
    int          messages_sent;

    // ======================================================================
    // Clock
    // ======================================================================
    initial begin
        forever begin
            #0.5 clk = ~clk;
        end
    end

    // ======================================================================
    // Reporting
    // ======================================================================
    function automatic void fail(string message);
        errors++;
        if (errors <= 25) begin
            $display("ERROR edge %0d: %s", edge_number, message);
        end
    endfunction

    function automatic void require_case(string name, int count);
        if (count == 0) begin
            fail($sformatf("case not reached: %s", name));
        end
    endfunction

    task automatic finish_run();
        if (run_done) begin
            return;
        end
        run_done = 1'b1;

        require_case("carry load with a count, epoch 0", carry_with_count[0]);
        require_case("carry load with a count, epoch 1", carry_with_count[1]);
        require_case("carry load alone, epoch 0", carry_alone[0]);
        require_case("carry load alone, epoch 1", carry_alone[1]);
        require_case("total sent, epoch 0", totals_sent[0]);
        require_case("total sent, epoch 1", totals_sent[1]);
        require_case("gate closed, epoch 0", closed_cycles[0]);
        require_case("gate closed, epoch 1", closed_cycles[1]);
        require_case("total held for a carry", send_held_by_carry);
        require_case("total held for queue space", send_held_by_space);
        require_case("counts of both epochs in one cycle", both_epochs_counted);
        require_case("reset with tasks in flight", resets_in_traffic);
        require_case("reset with a carry pending", resets_with_carry);
        require_case("reset with a flush pending", resets_with_flush);
        require_case("access in the first cycle after a reset", first_cycle_actions);

        for (int e = 0; e < 2; e++) begin
            $display("epoch %0d gate: open %0d cycles, closed %0d, open with no change %0d", e, loads[e],
                     closed_cycles[e], idle_loads[e]);
            $display("epoch %0d carry loads: %0d with a count, %0d alone, %0d totals sent", e,
                     carry_with_count[e], carry_alone[e], totals_sent[e]);
        end
        $display("totals held for a carry %0d cycles, for queue space %0d cycles", send_held_by_carry,
                 send_held_by_space);
        $display("cycles with counts of both epochs %0d", both_epochs_counted);
        $display("resets %0d: with tasks in flight %0d, with a carry pending %0d, with a flush pending %0d",
                 resets, resets_in_traffic, resets_with_carry, resets_with_flush);
        $display("accesses in the first cycle after a reset %0d", first_cycle_actions);
        $display("checked %0d cycles, %0d gate enables, %0d totals, %0d messages, %0d resets, %0d errors",
                 edge_number - checks_from + 1, enable_checks, totals_sent[0] + totals_sent[1], messages_sent,
                 resets, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("reducer total gates: %0d errors", errors);
        end
        $finish;
    endtask

    // ======================================================================
    // Model and checks, at each rising edge
    // ======================================================================
    function automatic void reset_model();
        model_lane_valid    = '0;
        model_queue.delete();
        model_open_epoch    = '0;
        model_flush_pending = 1'b0;
        for (int e = 0; e < 2; e++) begin
            model_partial_count[e] = 0;
            model_partial_sum[e]   = 0;
            model_partial_error[e] = 1'b0;
            model_low[e]           = '0;
            model_carry[e]         = 1'b0;
            model_high[e]          = '0;
            model_error[e]         = 1'b0;
            model_outstanding[e]   = 0;
            epoch_sum[e]           = 0;
            epoch_error[e]         = 1'b0;
        end
    endfunction

    function automatic message_t total_message(bit tag);
        message_t message;
        message.user = 2'd0;
        message.data = {epoch_error[tag], 7'd0, flushed_epoch, epoch_sum[tag][47:0]};
        return message;
    endfunction

    function automatic void check_ports(bit send_total);
        bit idle;
        idle = model_outstanding[0] == 0 && model_outstanding[1] == 0;
        if (flush_pending !== model_flush_pending || open_epoch !== model_open_epoch
            || open_tag !== model_open_epoch[0] || tasks_idle !== idle) begin
            fail($sformatf("epoch state: flush_pending %b open_epoch %0d tasks_idle %b, expected %b %0d %b",
                           flush_pending, open_epoch, tasks_idle, model_flush_pending, model_open_epoch, idle));
        end
        if (message_space !== (model_queue.size() < QUEUE_DEPTH)) begin
            fail($sformatf("message_space %b with %0d messages queued", message_space, model_queue.size()));
        end
        if (release_valid !== model_lane_valid || release_half !== model_lane_half) begin
            fail($sformatf("release_valid %b release_half %b, expected %b %b", release_valid, release_half,
                           model_lane_valid, model_lane_half));
        end
        if (queue_valid !== (model_queue.size() > 0)) begin
            fail($sformatf("queue_valid %b with %0d messages queued", queue_valid, model_queue.size()));
        end else if (queue_valid && (queue_user !== model_queue[0].user
                                     || queue_data !== {model_queue[0].data[63], model_queue[0].data[55:0]})) begin
            fail($sformatf("queue head user %0d data %h, expected user %0d data %h", queue_user, queue_data,
                           model_queue[0].user, {model_queue[0].data[63], model_queue[0].data[55:0]}));
        end
        if (send_total && {model_high[!model_open_epoch[0]], model_low[!model_open_epoch[0]]}
                          != epoch_sum[!model_open_epoch[0]][47:0]) begin
            fail("bench: the low and high halves disagree with the plain sum");
        end
    endfunction

    task automatic model_edge();
        bit        flush_tag;
        bit        send_total;
        bit        load [2];
        bit        clear [2];
        bit        expected [2];
        bit        pop;
        int        finished [2];
        int        sum [2];
        bit        error [2];
        bit [49:0] bank;

        edge_number++;

        // Load rule of each total bank: a count of its epoch entered the
        // partial sums a cycle before, the low half carried at the last load,
        // or the flushed total is sent; and the reset
        flush_tag  = !model_open_epoch[0];
        send_total = model_flush_pending && model_outstanding[flush_tag] == 0 && !model_carry[flush_tag]
                  && model_queue.size() < QUEUE_DEPTH;
        for (int e = 0; e < 2; e++) begin
            load[e]     = model_partial_count[e] != 0 || model_carry[e];
            clear[e]    = send_total && flush_tag == 1'(e);
            expected[e] = !rst_n || load[e] || clear[e];
        end

        if (edge_number >= checks_from) begin
            for (int e = 0; e < 2; e++) begin
                enable_checks++;
                if (gate_enable[e] !== expected[e]) begin
                    fail($sformatf("epoch %0d total gate enable %b, expected %b (reset %b, counts %0d, carry %b, send %b)",
                                   e, gate_enable[e], expected[e], !rst_n, model_partial_count[e],
                                   model_carry[e], clear[e]));
                end
                bank = {model_error[e], model_high[e], model_carry[e], model_low[e]};
                if (total_bank[e] !== bank) begin
                    fail($sformatf("epoch %0d total bank %h, expected %h (error, high, carry, low)", e,
                                   total_bank[e], bank));
                end
            end
            check_ports(send_total);
        end
        enable_at_edge = gate_enable;

        // Cases reached
        if (!rst_n) begin
            if (model_carry[0] || model_carry[1]) begin
                resets_with_carry++;
            end
            if (model_flush_pending) begin
                resets_with_flush++;
            end
        end else begin
            for (int e = 0; e < 2; e++) begin
                if (expected[e]) begin
                    loads[e]++;
                end else begin
                    closed_cycles[e]++;
                end
                if (model_carry[e] && model_partial_count[e] != 0) begin
                    carry_with_count[e]++;
                end
                if (model_carry[e] && model_partial_count[e] == 0) begin
                    carry_alone[e]++;
                end
            end
            if (model_flush_pending && model_outstanding[flush_tag] == 0) begin
                if (model_carry[flush_tag]) begin
                    send_held_by_carry++;
                end else if (model_queue.size() == QUEUE_DEPTH) begin
                    send_held_by_space++;
                end
            end
            if (model_partial_count[0] != 0 && model_partial_count[1] != 0) begin
                both_epochs_counted++;
            end
        end

        if (!rst_n) begin
            reset_model();
            model_lane_half = count_half;
            return;
        end

        // Totals
        for (int e = 0; e < 2; e++) begin
            if (clear[e]) begin
                model_low[e]   = '0;
                model_carry[e] = 1'b0;
                model_high[e]  = '0;
                model_error[e] = 1'b0;
            end else if (load[e]) begin
                bit [16:0] low_sum;
                low_sum         = 17'(model_low[e]) + 17'(model_partial_sum[e]);
                model_high[e]   = model_high[e] + 32'(model_carry[e]);
                model_carry[e]  = low_sum[16];
                model_low[e]    = low_sum[15:0];
                model_error[e]  = model_error[e] | model_partial_error[e];
            end
            model_outstanding[e] += int'(task_issue && model_open_epoch[0] == 1'(e)) - model_partial_count[e];
            if (model_outstanding[e] < 0) begin
                fail($sformatf("bench: epoch %0d has more counts than tasks", e));
            end
        end

        // Partial sums of the lane registers and the direct completion
        for (int e = 0; e < 2; e++) begin
            finished[e] = 0;
            sum[e]      = 0;
            error[e]    = 1'b0;
            for (int l = 0; l < LANES; l++) begin
                if (model_lane_valid[l] && model_lane_epoch[l] == 1'(e)) begin
                    finished[e]++;
                    sum[e]   += int'(model_lane_value[l]);
                    error[e] |= model_lane_error[l];
                end
            end
            if (direct_valid && direct_tag == 1'(e)) begin
                finished[e]++;
                error[e] = 1'b1;
            end
            model_partial_count[e] = finished[e];
            model_partial_sum[e]   = sum[e];
            model_partial_error[e] = error[e];
        end

        // Lane registers
        model_lane_valid = count_valid;
        model_lane_half  = count_half;
        model_lane_error = count_error;
        model_lane_epoch = count_epoch;
        for (int l = 0; l < LANES; l++) begin
            model_lane_value[l] = count_value[10*l +: 10];
        end

        // Message queue: the head leaves before the new entry joins
        pop = model_queue.size() > 0 && queue_ready;
        if (pop) begin
            void'(model_queue.pop_front());
        end
        if (send_total) begin
            model_queue.push_back(total_message(flush_tag));
            totals_sent[flush_tag]++;
            epoch_sum[flush_tag]   = 0;
            epoch_error[flush_tag] = 1'b0;
        end else if (message_valid) begin
            message_t message;
            message.user = message_user;
            message.data = {message_flag, 23'd0, message_data};
            model_queue.push_back(message);
            messages_sent++;
        end

        // Flush
        if (flush) begin
            model_flush_pending = 1'b1;
            flushed_epoch       = model_open_epoch;
            model_open_epoch    = model_open_epoch + 8'd1;
        end else if (send_total) begin
            model_flush_pending = 1'b0;
        end
    endtask

    // ======================================================================
    // Gate edges and bank changes, at each falling edge
    // ======================================================================
    function automatic void check_gated_edges();
        for (int e = 0; e < 2; e++) begin
            int passed;
            passed = gated_edges[e] - edges_seen[e];
            if (edge_number > checks_from) begin
                if (passed != int'(enable_at_edge[e])) begin
                    fail($sformatf("epoch %0d total gate passed %0d edges with enable %b", e, passed,
                                   enable_at_edge[e]));
                end
                if (total_bank[e] !== bank_seen[e] && passed == 0) begin
                    fail($sformatf("epoch %0d total bank changed from %h to %h while its gate was closed", e,
                                   bank_seen[e], total_bank[e]));
                end
                if (total_bank[e] === bank_seen[e] && passed != 0 && rst_n) begin
                    idle_loads[e]++;
                end
            end
            edges_seen[e] = gated_edges[e];
            bank_seen[e]  = total_bank[e];
        end
    endfunction

    // ======================================================================
    // Stimulus, at each falling edge
    // ======================================================================
    function automatic bit [9:0] random_count();
        case (random_below(8))
            0:       return 10'd0;
            1, 2:    return 10'(COUNT_LIMIT);
            3, 4, 5: return 10'(384 + random_below(COUNT_LIMIT - 383));
            default: return 10'(random_below(COUNT_LIMIT + 1));
        endcase
    endfunction

    function automatic bit tasks_in_flight();
        for (int l = 0; l < LANES; l++) begin
            if (lane_tasks[l].size() > 0) begin
                return 1'b1;
            end
        end
        return direct_tasks.size() > 0;
    endfunction

    function automatic bit open_epoch_busy();
        bit tag;
        tag = model_open_epoch[0];
        return model_outstanding[tag] != 0 || epoch_sum[tag] != 0 || epoch_error[tag];
    endfunction

    function automatic int lane_with_room();
        int start;
        start = random_below(LANES);
        for (int k = 0; k < LANES; k++) begin
            int l;
            l = (start + k) % LANES;
            if (lane_tasks[l].size() < HALVES) begin
                return l;
            end
        end
        return -1;
    endfunction

    // Every input takes random values in reset, as the hub's units may drive
    // anything before their own registers clear
    function automatic void drive_noise();
        count_valid   = 4'(random32());
        count_half    = 4'(random32());
        count_value   = {8'(random32()), random32()};
        count_error   = 4'(random32());
        count_epoch   = 4'(random32());
        task_issue    = 1'(random32());
        direct_valid  = 1'(random32());
        direct_tag    = 1'(random32());
        flush         = 1'(random32());
        message_valid = 1'(random32());
        message_user  = 2'(random32());
        message_flag  = 1'(random32());
        message_data  = {8'(random32()), random32()};
        queue_ready   = 1'(random32());
    endfunction

    function automatic void drive_lanes();
        for (int l = 0; l < LANES; l++) begin
            int chosen;
            chosen = -1;
            for (int k = 0; k < lane_tasks[l].size(); k++) begin
                if (lane_tasks[l][k].due <= edge_number
                    && (chosen < 0 || lane_tasks[l][k].due < lane_tasks[l][chosen].due)) begin
                    chosen = k;
                end
            end
            if (chosen >= 0) begin
                count_task_t finished;
                finished = lane_tasks[l][chosen];
                lane_tasks[l].delete(chosen);
                count_valid[l]          = 1'b1;
                count_half[l]           = finished.half;
                count_value[10*l +: 10] = finished.value;
                count_error[l]          = finished.error;
                count_epoch[l]          = finished.tag;
            end else begin
                count_valid[l]          = 1'b0;
                count_half[l]           = 1'(random32());
                count_value[10*l +: 10] = 10'(random32());
                count_error[l]          = 1'(random32());
                count_epoch[l]          = 1'(random32());
            end
        end

        direct_valid = 1'b0;
        direct_tag   = 1'(random32());
        for (int k = 0; k < direct_tasks.size(); k++) begin
            if (direct_tasks[k].due <= edge_number) begin
                direct_valid = 1'b1;
                direct_tag   = direct_tasks[k].tag;
                direct_tasks.delete(k);
                break;
            end
        end
    endfunction

    // A refused task is finished by the dispatcher in the next cycle, a cut
    // one later; both carry count 0 and the error flag.
    function automatic bit issue_task();
        count_task_t issued;
        int          l;
        bit          tag;
        int          kind;

        tag  = model_open_epoch[0];
        kind = random_below(100);
        l    = lane_with_room();
        issued.tag  = tag;
        issued.half = 1'(random32());
        if (kind < reject_percent + abort_percent) begin
            if (direct_tasks.size() >= DIRECT_OPEN) begin
                return 1'b0;
            end
            issued.value = '0;
            issued.error = 1'b1;
            issued.due   = edge_number + 1;
            if (kind >= reject_percent) begin
                issued.due += 2 + random_below(30);
            end
            direct_tasks.push_back(issued);
        end else begin
            if (l < 0) begin
                return 1'b0;
            end
            issued.value = random_count();
            issued.error = random_below(32) == 0;
            issued.due   = edge_number + delay_low + random_below(delay_high - delay_low + 1);
            lane_tasks[l].push_back(issued);
        end
        epoch_sum[tag]   += longint'(issued.value);
        epoch_error[tag] |= issued.error;
        task_issue = 1'b1;
        return 1'b1;
    endfunction

    // The last task of a steered epoch takes the low half over a multiple of
    // 2^16 and comes in after every other count of its epoch, so the send
    // must wait a cycle for its carry.
    function automatic bit issue_carrying_task();
        count_task_t issued;
        int          l;
        bit          tag;
        l   = lane_with_room();
        tag = model_open_epoch[0];
        if (l < 0) begin
            return 1'b0;
        end
        issued.tag   = tag;
        issued.half  = 1'(random32());
        issued.value = 10'(COUNT_LIMIT);
        issued.error = 1'b0;
        issued.due   = edge_number + delay_high + 40;
        lane_tasks[l].push_back(issued);
        epoch_sum[tag] += longint'(issued.value);
        task_issue = 1'b1;
        return 1'b1;
    endfunction

    // Epochs end at random, or once their counts pass a drawn size, so that
    // long epochs of both tags alternate
    function automatic bit flush_due();
        if (draining) begin
            return open_epoch_busy();
        end
        if (epoch_size > 0) begin
            return epoch_sum[model_open_epoch[0]] >= longint'(epoch_target);
        end
        return rare_chance(flush_per_mille);
    endfunction

    function automatic void sized_epochs(int size);
        epoch_size   = size;
        epoch_target = size / 2 + random_below(size);
    endfunction

    function automatic void drive_decoder();
        bit        first;
        bit [15:0] issued_low;

        first         = reset_ended;
        reset_ended   = 1'b0;
        task_issue    = 1'b0;
        flush         = 1'b0;
        message_valid = 1'b0;
        message_user  = 2'(random32());
        message_flag  = 1'(random32());
        message_data  = {8'(random32()), random32()};
        issued_low    = epoch_sum[model_open_epoch[0]][15:0];

        // one action a cycle, as the decoder takes one packet at a time
        if (steer_flush) begin
            if (!model_flush_pending) begin
                flush       = 1'b1;
                steer_flush = 1'b0;
            end
        end else if (steer_carry && int'(issued_low) >= CARRY_EDGE) begin
            steer_flush = issue_carrying_task();
        end else if (!steer_carry && !model_flush_pending && flush_due()) begin
            flush = 1'b1;
            if (epoch_size > 0) begin
                sized_epochs(epoch_size);
            end
        end else if (!draining && chance(message_percent) && !model_flush_pending
                     && model_queue.size() < QUEUE_DEPTH) begin
            message_valid = 1'b1;
            if (random_below(2) == 0) begin
                message_user = 2'd1;
            end else begin
                message_user = 2'd2;
                message_flag = 1'b0;
                message_data = {32'd0, 8'(random32())};
            end
        end else if (!draining && chance(issue_percent)) begin
            void'(issue_task());
        end

        if (first && (task_issue || flush || message_valid)) begin
            first_cycle_actions++;
        end
    endfunction

    function automatic void drive_sink();
        if (stall_left > 0) begin
            stall_left--;
            queue_ready = 1'b0;
        end else if (chance(stall_percent)) begin
            stall_left  = 10 + random_below(40);
            queue_ready = 1'b0;
        end else begin
            queue_ready = chance(ready_percent);
        end
    endfunction

    // Resets are drawn more often while a flush or a carry is pending,
    // because those states last a few cycles and one cycle
    function automatic void drive_cycle();
        bit carry_pending;
        carry_pending = model_carry[0] || model_carry[1];
        if (reset_left == 0 && reset_per_mille > 0
            && (rare_chance(reset_per_mille) || (carry_pending && chance(60))
                || (model_flush_pending && chance(10)))) begin
            reset_left = 1 + random_below(4);
            resets++;
            if (tasks_in_flight() || model_outstanding[0] != 0 || model_outstanding[1] != 0) begin
                resets_in_traffic++;
            end
            for (int l = 0; l < LANES; l++) begin
                lane_tasks[l].delete();
            end
            direct_tasks.delete();
            steer_flush = 1'b0;
        end

        if (reset_left > 0) begin
            reset_left--;
            rst_n       = 1'b0;
            drive_noise();
            reset_ended = reset_left == 0;
            return;
        end

        rst_n = 1'b1;
        drive_lanes();
        drive_decoder();
        drive_sink();
    endfunction

    task automatic cycles(int count);
        repeat (count) begin
            @(posedge clk);
            model_edge();
            @(negedge clk);
            check_gated_edges();
            drive_cycle();
            if (edge_number > EDGE_LIMIT) begin
                fail($sformatf("watchdog: run exceeded %0d edges", EDGE_LIMIT));
                finish_run();
            end
        end
    endtask

    // ======================================================================
    // Phases
    // ======================================================================
    // Chances of an issue, a message, a ready and a stall in percent, of a
    // flush and a reset in per mille
    function automatic void traffic(int issue, int delay_from, int delay_to, int flush_chance,
                                    int message_chance, int ready, int stall, int reset_chance);
        issue_percent   = issue;
        reject_percent  = 4;
        abort_percent   = 4;
        delay_low       = delay_from;
        delay_high      = delay_to;
        flush_per_mille = flush_chance;
        message_percent = message_chance;
        ready_percent   = ready;
        stall_percent   = stall;
        reset_per_mille = reset_chance;
        epoch_size      = 0;
        steer_carry     = 1'b0;
        draining        = 1'b0;
    endfunction

    task automatic phase(string name, int count);
        int from;
        int errors_before;
        from          = edge_number;
        errors_before = errors;
        cycles(count);
        $display("%s: edges %0d to %0d, %0d totals so far, %0d errors", name, from, edge_number,
                 totals_sent[0] + totals_sent[1], errors - errors_before);
    endtask

    // No new tasks or messages; flush until both epochs are sent
    task automatic drain();
        int waited;
        traffic(0, 2, 40, 0, 0, 100, 0, 0);
        draining = 1'b1;
        waited   = 0;
        while (tasks_in_flight() || model_outstanding[0] != 0 || model_outstanding[1] != 0
               || model_flush_pending || epoch_sum[0] != 0 || epoch_sum[1] != 0
               || epoch_error[0] || epoch_error[1] || model_queue.size() > 0 || reset_left > 0) begin
            cycles(1);
            waited++;
            if (waited > 2000) begin
                fail("drain: the reducer did not empty in 2000 cycles");
                finish_run();
            end
        end
        draining = 1'b0;
        cycles(8);
    endtask

    // ======================================================================
    // Run control
    // ======================================================================
    initial begin
        edge_number  = 0;
        errors       = 0;
        run_done     = 1'b0;
        checks_from  = 1 << 30;
        stall_left   = 0;
        reset_left   = 0;
        steer_flush  = 1'b0;
        reset_ended  = 1'b0;
        scan_en      = 1'b0;
        edges_seen   = '{0, 0};
        flushed_epoch = '0;
        traffic(0, 2, 40, 0, 0, 100, 0, 0);
        reset_model();
        model_lane_half = '0;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        void'(random32());

        // reset from unknown states, judged from its third edge on
        rst_n       = 1'b0;
        drive_noise();
        reset_left  = 3;
        checks_from = 3;
        cycles(4);

        traffic(30, 2, 40, 20, 3, 100, 0, 0);
        phase("light traffic", 2000);
        traffic(95, 2, 8, 0, 2, 90, 0, 0);
        sized_epochs(150000);
        phase("four lanes at full rate", 4000);
        steer_carry = 1'b1;
        phase("last count of each epoch carries", 3000);
        traffic(60, 2, 30, 10, 25, 30, 3, 0);
        phase("back-pressure on the result stream", 3000);
        traffic(90, 2, 20, 0, 8, 70, 1, 1);
        sized_epochs(80000);
        phase("resets in traffic", 6000);
        traffic(70, 2, 40, 5, 10, 60, 2, 0);
        phase("mixed traffic", 2000);
        drain();
        finish_run();
    end

endmodule
