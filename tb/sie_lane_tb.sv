// ==========================================================================
// sie_lane_tb.sv: self-checking testbench of the lane partition
// ==========================================================================

`timescale 1ns/1ps

module sie_lane_tb;

    import sie_lane_model_pkg::*;

    // ======================================================================
    // Lane ports
    // ======================================================================
    // An initial value rather than an assignment, so that no falling edge
    // is seen at time zero in a four-state simulator.
    logic         clk_core = 1'b0;
    logic         rst_core_n;
    logic         test_mode;
    logic         scan_en;
    logic [2:0]   scan_in;
    logic [2:0]   scan_out;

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

    sie_lane dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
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

    // ======================================================================
    // Run settings
    // ======================================================================
    real   period_ns;
    string test_name;
    int    seed;
    int    max_edges;
    int    task_timeout;
    int    excess_limit;
    bit    inject_error;

    // ======================================================================
    // Random source
    // ======================================================================
    // A bench-owned xorshift keeps the sequence of a seed the same in every
    // simulator, whatever its $urandom does.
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

    function automatic int random_range(int low, int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit random_bit();
        return 1'(random32() >> 31);
    endfunction

    function automatic bit chance(int percent);
        return random_below(100) < percent;
    endfunction

    // ======================================================================
    // Bench records
    // ======================================================================
    class task_record;
        lane_task desc;
        string    name;
        int       expected_count;
        bit       expected_error;

        // dispatch options
        int       half_choice;
        bit       wait_idle;
        int       start_gap;
        int       beat_gap_percent;
        bit       shuffle_beats;
        bit       measure;
        bit       show_latency;

        // crossbar behaviour for its requests
        int       answer_latency;
        int       answer_jitter;
        int       credit_delay_min;
        int       credit_delay_max;

        // progress
        int       first_beat_edge;
        int       last_beat_edge;
        int       start_edge;
        bit       started_idle;
        int       requests_expected;
        int       requests_seen;
        int       answers_given;
        int       last_request_edge;
        int       last_answer_edge;
        bit       check_rate;

        function new();
            desc              = new();
            half_choice       = -1;
            wait_idle         = 1'b1;
            start_gap         = 0;
            beat_gap_percent  = 0;
            shuffle_beats     = 1'b0;
            measure           = 1'b0;
            show_latency      = 1'b0;
            answer_latency    = 6;
            answer_jitter     = 0;
            credit_delay_min  = 2;
            credit_delay_max  = 2;
            first_beat_edge   = -1;
            last_beat_edge    = -1;
            start_edge        = -1;
            requests_seen     = 0;
            answers_given     = 0;
            last_request_edge = -1;
            last_answer_edge  = -1;
            check_rate        = 1'b0;
        endfunction
    endclass

    class expected_request;
        probe_request_t request;
        task_record     owner;
    endclass

    class pending_answer;
        int         due_edge;
        bit         hit;
        task_record owner;
    endclass

    typedef struct {
        bit           list;
        bit [5:0]     addr;
        bit [255:0]   data;
    } stage_beat_t;

    // ======================================================================
    // Bench state
    // ======================================================================
    hub_bitmap       bitmap;
    lane_model       model;
    credit_ledger    ledger;

    task_record      pending_dispatch[$];
    task_record      staged[$];
    task_record      in_flight[$];
    task_record      stage_job;
    stage_beat_t     stage_beats[$];
    bit              half_busy[2];
    bit              last_staged_half;

    expected_request expected_requests[$];
    pending_answer   answers[$];
    int              credit_due[$];
    int              last_answer_due;
    bit              credit_hold;
    bit              start_gate;
    int              credit_pace;
    int              credit_pace_count;

    int              edge_number;
    logic [1:0]      reset_seen_n;
    bit              checks_on;
    int              reset_remaining;
    bit              reset_test_mode;
    bit              release_pending;
    int              release_edge;

    int              tasks_created;
    int              tasks_counted;
    int              requests_total;
    int              last_count_edge;
    int              errors;
    int              merge_excess_max;
    int              merge_excess_la;
    int              merge_excess_lb;
    int              measured_merges;
    bit              run_done;

    // ======================================================================
    // Clock and edge count
    // ======================================================================
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0) clk_core = ~clk_core;
        end
    end

    always @(posedge clk_core) begin
        edge_number  <= edge_number + 1;
        reset_seen_n <= {reset_seen_n[0], rst_core_n};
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

    function automatic void finish_run();
        if (run_done) begin
            return;
        end
        run_done = 1'b1;
        $display("tasks %0d counted %0d requests %0d errors %0d edges %0d",
                 tasks_created, tasks_counted, requests_total, errors, edge_number);
        if (test_name == "workload") begin
            $display("worst merge excess %0d cycles at la %0d lb %0d over %0d merges",
                     merge_excess_max, merge_excess_la, merge_excess_lb, measured_merges);
            $display("FIGURE merge_excess_cycles %0d", merge_excess_max);
        end
        $display("FIGURE cycles %0d", edge_number);
        if (errors == 0 && tasks_counted > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // ======================================================================
    // List builders
    // ======================================================================
    // Distinct sorted IDs in [low, low + span)
    function automatic void sorted_ids(ref vertex_id_t list[$], input int length,
                                       input longint low, input longint span);
        bit     taken[vertex_id_t];
        longint needed;
        longint left;
        list.delete();
        if (length <= 0) begin
            return;
        end
        if (span < longint'(length)) begin
            span = longint'(length);
        end
        if (span <= 4 * longint'(length)) begin
            needed = longint'(length);
            left   = span;
            for (longint v = 0; v < span && needed > 0; v++) begin
                if (longint'(random32()) % left < needed) begin
                    list.push_back(vertex_id_t'(low + v));
                    needed--;
                end
                left--;
            end
            return;
        end
        while (list.size() < length) begin
            vertex_id_t id;
            bit [63:0] draw;
            draw[63:32] = random32();
            draw[31:0]  = random32();
            id = vertex_id_t'(low + longint'(draw % 64'(span)));
            if (!taken.exists(id)) begin
                taken[id] = 1'b1;
                list.push_back(id);
            end
        end
        list.sort();
    endfunction

    function automatic longint random_low(longint span);
        longint top;
        top = 64'h1_0000_0000 - span;
        case (random_below(5))
            0: return longint'(random_below(1000));
            1: return (64'h8000_0000 - span / 2 > 0) ? 64'h8000_0000 - span / 2 : 0;
            2: return top;
            default: return longint'({32'd0, random32()} % 64'(top + 1));
        endcase
    endfunction

    function automatic int random_length();
        case (random_below(16))
            0:  return 0;
            1:  return 1;
            2:  return random_range(7, 9);
            3:  return random_range(15, 17);
            4:  return 512;
            5:  return random_range(505, 511);
            6, 7, 8: return random_range(1, 64);
            default: return random_range(1, 512);
        endcase
    endfunction

    // ======================================================================
    // Task builders
    // ======================================================================
    function automatic task_record new_merge(string name, const ref vertex_id_t a[$],
                                             const ref vertex_id_t b[$]);
        task_record t;
        t              = new();
        t.name         = name;
        t.desc.probe   = 1'b0;
        t.desc.len_a   = a.size();
        t.desc.len_b   = b.size();
        t.desc.list_a  = a;
        t.desc.list_b  = b;
        t.desc.epoch   = random_bit();
        t.desc.slot    = 2'(random32());
        t.desc.base    = random32();
        return t;
    endfunction

    function automatic task_record new_probe(string name, const ref vertex_id_t b[$],
                                             input bit [1:0] slot, input bit [31:0] base);
        task_record t;
        t              = new();
        t.name         = name;
        t.desc.probe   = 1'b1;
        t.desc.len_a   = random_below(1024);
        t.desc.len_b   = b.size();
        t.desc.list_b  = b;
        t.desc.epoch   = random_bit();
        t.desc.slot    = slot;
        t.desc.base    = base;
        return t;
    endfunction

    // Refused list: lengths above 512 are given but nothing is staged
    function automatic task_record new_refused(string name, bit probe, int len_a, int len_b);
        task_record t;
        vertex_id_t none[$];
        bit [1:0]   slot;
        slot           = 2'(random32());
        t              = probe ? new_probe(name, none, slot, random32())
                               : new_merge(name, none, none);
        t.desc.len_a   = probe ? random_below(1024) : len_a;
        t.desc.len_b   = len_b;
        return t;
    endfunction

    function automatic task_record random_merge(string name);
        vertex_id_t a[$];
        vertex_id_t b[$];
        int         len_a;
        int         len_b;
        longint     span;
        longint     low;
        len_a = random_length();
        len_b = random_length();
        span  = (longint'(len_a) + longint'(len_b) + 1) * longint'(random_range(1, 3));
        if (chance(10)) begin
            span = longint'(random_range(1, 1 << 20)) * 4096;
        end
        low = random_low(span);
        sorted_ids(a, len_a, low, span);
        sorted_ids(b, len_b, low, span);
        return new_merge(name, a, b);
    endfunction

    function automatic void probe_ids(ref vertex_id_t list[$], input int length,
                                      input bit [31:0] base, input int in_percent);
        bit         taken[vertex_id_t];
        vertex_id_t id;
        list.delete();
        while (list.size() < length) begin
            if (chance(in_percent)) begin
                id = base + 32'(random_below(SLOT_BITS));
            end else begin
                id = base + 32'(SLOT_BITS) + (random32() % (32'hFFFF_FFFF - 32'(SLOT_BITS)));
            end
            if (!taken.exists(id)) begin
                taken[id] = 1'b1;
                list.push_back(id);
            end
        end
        list.sort();
    endfunction

    function automatic bit [31:0] random_base();
        case (random_below(4))
            0: return 32'd0;
            1: return 32'hFFFF_0000 + random_below(SLOT_BITS);
            default: return random32();
        endcase
    endfunction

    function automatic task_record random_probe(string name);
        vertex_id_t b[$];
        bit [31:0]  base;
        int         in_percent;
        base = random_base();
        case (random_below(4))
            0: in_percent = 100;
            1: in_percent = 90;
            2: in_percent = 50;
            default: in_percent = random_below(101);
        endcase
        probe_ids(b, random_length(), base, in_percent);
        return new_probe(name, b, 2'(random32()), base);
    endfunction

    // Crossbar behaviour for a task's requests
    function automatic void random_crossbar(task_record t);
        t.answer_latency = random_range(1, 12);
        t.answer_jitter  = random_below(4);
        case (random_below(4))
            0: begin
                t.credit_delay_min = 1;
                t.credit_delay_max = 2;
            end
            1: begin
                t.credit_delay_min = 1;
                t.credit_delay_max = 12;
            end
            2: begin
                t.credit_delay_min = (t.answer_latency > 4) ? t.answer_latency - 4 : 1;
                t.credit_delay_max = t.credit_delay_min;
            end
            default: begin
                t.credit_delay_min = 20;
                t.credit_delay_max = 60;
            end
        endcase
    endfunction

    function automatic void random_dispatch(task_record t);
        t.wait_idle        = chance(30);
        t.start_gap        = chance(50) ? 0 : random_range(1, 4);
        t.beat_gap_percent = chance(50) ? 0 : (chance(50) ? 10 : 50);
        t.shuffle_beats    = chance(15);
        random_crossbar(t);
    endfunction

    // ======================================================================
    // Test thread steps, run at the rising edge
    // ======================================================================
    task automatic dispatch(task_record t);
        tasks_created++;
        model.expected_result(t.desc, t.expected_count, t.expected_error);
        pending_dispatch.push_back(t);
    endtask

    task automatic cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    function automatic bit lane_quiet();
        return pending_dispatch.size() == 0 && stage_job == null && staged.size() == 0 &&
               in_flight.size() == 0 && answers.size() == 0;
    endfunction

    task automatic drain();
        while (!lane_quiet() || (!credit_hold && ledger.outstanding() != 0)) begin
            @(posedge clk_core);
        end
        cycles(4);
    endtask

    task automatic wait_started(task_record t);
        while (t.start_edge < 0) begin
            @(posedge clk_core);
        end
    endtask

    // Tasks dispatched between start_reset and wait_reset go out as soon as
    // the lane leaves reset; tasks not yet staged are dropped.
    task automatic start_reset(int length, bit mode);
        pending_dispatch.delete();
        reset_test_mode = mode;
        reset_remaining = length;
    endtask

    task automatic wait_reset();
        while (reset_remaining > 0 || release_pending) begin
            @(posedge clk_core);
        end
    endtask

    task automatic reset_lane(int length, bit mode);
        start_reset(length, mode);
        wait_reset();
    endtask

    // Both halves staged first, then started on consecutive edges
    task automatic start_pair(task_record first, task_record second);
        first.half_choice  = 0;
        second.half_choice = 1;
        first.wait_idle    = 1'b0;
        second.wait_idle   = 1'b0;
        first.start_gap    = 0;
        second.start_gap   = 0;
        while (!lane_quiet()) begin
            @(posedge clk_core);
        end
        start_gate = 1'b1;
        dispatch(first);
        dispatch(second);
        while (pending_dispatch.size() > 0 || stage_job != null) begin
            @(posedge clk_core);
        end
        @(posedge clk_core);
        start_gate = 1'b0;
        wait_started(second);
        if (second.start_edge != first.start_edge + 1) begin
            fail($sformatf("pair %s / %s started at edges %0d and %0d", first.name, second.name,
                           first.start_edge, second.start_edge));
        end
    endtask

    // Exactly the held credits go out while every return is withheld
    task automatic expect_requests_of(task_record t, int count);
        if (t.requests_seen != count) begin
            fail($sformatf("%s: %0d requests while credits were withheld, expected %0d",
                           t.name, t.requests_seen, count));
        end
    endtask

    // ======================================================================
    // Per-cycle process: reducer check, probe crossbar, dispatcher
    // ======================================================================
    // One process at the falling edge does all three in a fixed order, so a
    // seed gives the same run in every simulator. Outputs seen here were
    // launched at edge_number; inputs driven here are sampled at the next edge.
    always @(negedge clk_core) begin
        bit reset_acting;
        reset_acting = test_mode ? !reset_seen_n[0] : !reset_seen_n[1];

        if (reset_acting) begin
            check_reset_outputs();
            checks_on = 1'b1;
            flush_expectations();
        end else if (checks_on) begin
            check_outputs();
        end

        drive_crossbar();
        drive_dispatcher();

        if (edge_number > max_edges) begin
            fail($sformatf("watchdog: run exceeded %0d edges", max_edges));
            finish_run();
        end
        if (errors > 60) begin
            finish_run();
        end
    end

    // ----------------------------------------------------------------------
    // Reset checks
    // ----------------------------------------------------------------------
    function automatic void check_reset_outputs();
        if (!checks_on) begin
            return;
        end
        if (count_valid !== 1'b0 || probe_req_valid !== 1'b0) begin
            fail($sformatf("valid output while the lane is in reset: count_valid %b probe_req_valid %b",
                           count_valid, probe_req_valid));
        end
    endfunction

    function automatic void flush_expectations();
        in_flight.delete();
        expected_requests.delete();
        answers.delete();
        credit_due.delete();
        ledger.reset();
        half_busy[0]    = 1'b0;
        half_busy[1]    = 1'b0;
        last_answer_due = 0;
        last_count_edge = edge_number;
        fields_last_known = 1'b0;
    endfunction

    // ----------------------------------------------------------------------
    // Output checks
    // ----------------------------------------------------------------------

    // Between pulses the count and request fields hold their last values.
    logic [12:0] count_fields_last;
    logic [17:0] request_fields_last;
    bit          fields_last_known;

    function automatic void check_held_fields();
        logic [12:0] count_fields;
        logic [17:0] request_fields;
        count_fields   = {count_half, count_value, count_error, count_epoch};
        request_fields = {probe_req_slot, probe_req_index};
        if (fields_last_known && !count_valid && count_fields !== count_fields_last) begin
            fail($sformatf("count fields changed without count_valid: %h to %h",
                           count_fields_last, count_fields));
        end
        if (fields_last_known && !probe_req_valid && request_fields !== request_fields_last) begin
            fail($sformatf("request fields changed without probe_req_valid: %h to %h",
                           request_fields_last, request_fields));
        end
        count_fields_last   = count_fields;
        request_fields_last = request_fields;
        fields_last_known   = 1'b1;
    endfunction

    function automatic void check_outputs();
        if ($isunknown(count_valid) || $isunknown(probe_req_valid)) begin
            fail($sformatf("unknown valid output: count_valid %b probe_req_valid %b",
                           count_valid, probe_req_valid));
            return;
        end
        if (count_valid) begin
            check_count();
        end
        if (probe_req_valid) begin
            check_request();
        end
        check_held_fields();
        if (in_flight.size() > 0) begin
            int from;
            from = in_flight[0].start_edge > last_count_edge ? in_flight[0].start_edge : last_count_edge;
            if (edge_number - from > task_timeout) begin
                fail($sformatf("%s: no count_valid %0d edges after it could start",
                               in_flight[0].name, edge_number - from));
                finish_run();
            end
        end
    endfunction

    function automatic void check_count();
        task_record t;
        int         expected;
        int         from;
        int         windows;
        int         excess;
        if ($isunknown({count_half, count_value, count_error, count_epoch})) begin
            fail($sformatf("count_valid with unknown fields: half %b value %b error %b epoch %b",
                           count_half, count_value, count_error, count_epoch));
        end
        if (in_flight.size() == 0) begin
            fail($sformatf("count_valid with no task in flight (half %0d value %0d)",
                           count_half, count_value));
            return;
        end
        t = in_flight.pop_front();
        tasks_counted++;
        expected = t.expected_count;
        if (inject_error && tasks_counted == 1) begin
            expected = expected ^ 1;
        end
        if (count_half !== t.desc.half || count_value !== 10'(expected) ||
            count_error !== t.expected_error || count_epoch !== t.desc.epoch) begin
            fail($sformatf("%s (%s la %0d lb %0d): count half %0d value %0d error %0d epoch %0d, expected half %0d value %0d error %0d epoch %0d",
                           t.name, t.desc.probe ? "probe" : "merge", t.desc.len_a, t.desc.len_b,
                           count_half, count_value, count_error, count_epoch,
                           t.desc.half, expected, t.expected_error, t.desc.epoch));
        end

        // probe tasks finish after every request and answer
        if (t.desc.probe) begin
            if (t.requests_seen != t.requests_expected) begin
                fail($sformatf("%s: count_valid after %0d of %0d requests",
                               t.name, t.requests_seen, t.requests_expected));
            end
            if (t.answers_given != t.requests_expected) begin
                fail($sformatf("%s: count_valid after %0d of %0d answers",
                               t.name, t.answers_given, t.requests_expected));
            end
            if (t.answers_given > 0 && edge_number <= t.last_answer_edge) begin
                fail($sformatf("%s: count_valid at edge %0d, last answer at %0d",
                               t.name, edge_number, t.last_answer_edge));
            end
        end

        // merge latency against the rate
        if (!t.desc.probe) begin
            windows = lane_model::merge_windows(t.desc.len_a, t.desc.len_b);
            from    = t.start_edge > last_count_edge ? t.start_edge : last_count_edge;
            excess  = edge_number - from - windows;
            if (excess > excess_limit) begin
                string origin;
                origin = t.started_idle ? "task_valid" : "the previous count";
                fail($sformatf("%s: merge la %0d lb %0d took %0d edges from %s, over %0d + %0d",
                               t.name, t.desc.len_a, t.desc.len_b, edge_number - from, origin,
                               windows, excess_limit));
            end
            if (t.show_latency) begin
                $display("%s: count after %0d edges, %0d windows, bound %0d", t.name,
                         edge_number - from, windows, windows + MERGE_FIXED_CYCLES);
            end
            if (t.measure && t.started_idle && !t.expected_error) begin
                measured_merges++;
                if (excess > merge_excess_max) begin
                    merge_excess_max = excess;
                    merge_excess_la  = t.desc.len_a;
                    merge_excess_lb  = t.desc.len_b;
                end
            end
        end
        last_count_edge       = edge_number;
        half_busy[t.desc.half] = 1'b0;
    endfunction

    function automatic void check_request();
        expected_request expected;
        task_record      owner;
        pending_answer   answer;
        int              due;
        if ($isunknown({probe_req_slot, probe_req_index})) begin
            fail($sformatf("probe request with unknown fields: slot %b index %h",
                           probe_req_slot, probe_req_index));
        end
        requests_total++;
        if (expected_requests.size() == 0) begin
            fail($sformatf("probe request slot %0d index %0d with none expected",
                           probe_req_slot, probe_req_index));
            return;
        end
        expected = expected_requests.pop_front();
        owner    = expected.owner;
        if (probe_req_slot !== expected.request.slot || probe_req_index !== expected.request.index) begin
            fail($sformatf("%s: request %0d is slot %0d index %0d, expected slot %0d index %0d",
                           owner.name, owner.requests_seen, probe_req_slot, probe_req_index,
                           expected.request.slot, expected.request.index));
        end
        if (!ledger.take_request(edge_number)) begin
            fail($sformatf("%s: request with no credit held (%0d requests, %0d credits returned)",
                           owner.name, ledger.requests, ledger.credits_returned));
        end

        // One request a cycle while a credit is held. A credit sampled on
        // edge n is taken as usable from edge n+3, one cycle of slack over a
        // lane that registers both the credit and its counter.
        if (owner.requests_seen > 0 && owner.check_rate && edge_number != owner.last_request_edge + 1) begin
            int gap_edge;
            gap_edge = owner.last_request_edge + 1;
            if (PROBE_CREDITS + ledger.credits_by(gap_edge - 3) - ledger.requests > 0) begin
                fail($sformatf("%s: no request at edge %0d with a credit held (request %0d came at %0d)",
                               owner.name, gap_edge, owner.requests_seen, edge_number));
                owner.check_rate = 1'b0;
            end
        end
        owner.requests_seen++;
        owner.last_request_edge = edge_number;

        // in-order answer and credit return
        due = edge_number + owner.answer_latency + random_below(owner.answer_jitter + 1);
        if (due <= last_answer_due) begin
            due = last_answer_due + 1;
        end
        last_answer_due = due;
        answer          = new();
        answer.due_edge = due;
        answer.hit      = bitmap.hit(expected.request.slot, expected.request.index);
        answer.owner    = owner;
        answers.push_back(answer);
        credit_due.push_back(edge_number + random_range(owner.credit_delay_min, owner.credit_delay_max));
    endfunction

    // ----------------------------------------------------------------------
    // Probe crossbar and cache
    // ----------------------------------------------------------------------
    function automatic bit answer_due(int next_edge);
        if (answers.size() == 0) begin
            return 1'b0;
        end
        return answers[0].due_edge <= next_edge;
    endfunction

    function automatic void drive_crossbar();
        int next_edge;
        int pick;
        next_edge = edge_number + 1;

        // garbage while the reset pin is low at the next edge
        if (reset_remaining > 0) begin
            probe_rsp_valid = random_bit();
            probe_rsp_hit   = random_bit();
            probe_credit    = random_bit();
            return;
        end

        probe_rsp_valid = 1'b0;
        probe_rsp_hit   = random_bit();
        if (answer_due(next_edge)) begin
            pending_answer answer;
            answer          = answers.pop_front();
            probe_rsp_valid = 1'b1;
            probe_rsp_hit   = answer.hit;
            answer.owner.answers_given++;
            answer.owner.last_answer_edge = next_edge;
        end

        probe_credit = 1'b0;
        if (credit_pace_count > 0) begin
            credit_pace_count--;
        end
        if (!credit_hold && credit_pace_count == 0) begin
            pick = -1;
            foreach (credit_due[k]) begin
                if (credit_due[k] <= next_edge && (pick < 0 || credit_due[k] < credit_due[pick])) begin
                    pick = k;
                end
            end
            if (pick >= 0) begin
                credit_due.delete(pick);
                probe_credit = 1'b1;
                ledger.give_credit(next_edge);
                credit_pace_count = credit_pace - 1;
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Dispatcher
    // ----------------------------------------------------------------------
    function automatic void idle_stage_port();
        stage_valid = 1'b0;
        stage_half  = random_bit();
        stage_list  = random_bit();
        stage_addr  = 6'(random32());
        for (int w = 0; w < 8; w++) begin
            stage_data[32*w +: 32] = random32();
        end
    endfunction

    function automatic void idle_task_port();
        task_valid = 1'b0;
        task_half  = random_bit();
        task_probe = random_bit();
        task_len_a = 10'(random32());
        task_len_b = 10'(random32());
        task_slot  = 2'(random32());
        task_base  = random32();
        task_epoch = random_bit();
    endfunction

    // Unused words of a last beat carry IDs that would match if they were read
    function automatic bit [31:0] filler_id(task_record t, bit list);
        if (t.desc.probe) begin
            return t.desc.base + 32'(random_below(SLOT_BITS));
        end
        if (list == 1'b0 && t.desc.list_b.size() > 0) begin
            return t.desc.list_b[random_below(t.desc.list_b.size())];
        end
        if (list == 1'b1 && t.desc.list_a.size() > 0) begin
            return t.desc.list_a[random_below(t.desc.list_a.size())];
        end
        return chance(50) ? 32'hFFFF_FFFF : random32();
    endfunction

    function automatic void build_beats(task_record t);
        stage_beat_t beat;
        int          words;
        stage_beats.delete();
        for (int list = 0; list < 2; list++) begin
            words = (list == 0) ? t.desc.words_a() : t.desc.words_b();
            for (int w = 0; w < words; w++) begin
                beat.list = list[0];
                beat.addr = 6'(w);
                for (int k = 0; k < 8; k++) begin
                    int position;
                    position = 8 * w + k;
                    if (list == 0 && position < t.desc.list_a.size()) begin
                        beat.data[32*k +: 32] = t.desc.list_a[position];
                    end else if (list == 1 && position < t.desc.list_b.size()) begin
                        beat.data[32*k +: 32] = t.desc.list_b[position];
                    end else begin
                        beat.data[32*k +: 32] = filler_id(t, list[0]);
                    end
                end
                stage_beats.push_back(beat);
            end
        end
        if (t.shuffle_beats) begin
            for (int k = stage_beats.size() - 1; k > 0; k--) begin
                int          other;
                stage_beat_t swap;
                other              = random_below(k + 1);
                swap               = stage_beats[k];
                stage_beats[k]     = stage_beats[other];
                stage_beats[other] = swap;
            end
        end
    endfunction

    function automatic void drive_dispatcher();
        int next_edge;
        next_edge = edge_number + 1;

        // reset: garbage on every input while the pin is low
        if (reset_remaining > 0) begin
            rst_core_n = 1'b0;
            test_mode  = reset_test_mode;
            idle_stage_port();
            idle_task_port();
            stage_valid = random_bit();
            task_valid  = random_bit();
            stage_job   = null;
            stage_beats.delete();
            staged.delete();
            reset_remaining--;
            release_pending = (reset_remaining == 0);
            return;
        end

        // Release edge: with the reset register in use the lane is still in
        // reset at this edge, so no transfer is offered on it.
        if (release_pending) begin
            rst_core_n      = 1'b1;
            release_pending = 1'b0;
            release_edge    = next_edge;
            if (!test_mode) begin
                idle_stage_port();
                idle_task_port();
                return;
            end
        end

        // stage port: take the next task once a half is free
        if (stage_job == null && pending_dispatch.size() > 0) begin
            task_record t;
            int         half;
            t    = pending_dispatch[0];
            half = -1;
            if (t.half_choice >= 0) begin
                if (!half_busy[t.half_choice]) begin
                    half = t.half_choice;
                end
            end else if (!half_busy[!last_staged_half]) begin
                half = int'(!last_staged_half);
            end else if (!half_busy[last_staged_half]) begin
                half = int'(last_staged_half);
            end
            if (half >= 0) begin
                void'(pending_dispatch.pop_front());
                t.desc.half          = half[0];
                half_busy[half]      = 1'b1;
                last_staged_half     = half[0];
                build_beats(t);
                staged.push_back(t);
                stage_job = t;
            end
        end
        idle_stage_port();
        if (stage_job != null) begin
            if (stage_beats.size() == 0) begin
                stage_job.last_beat_edge = edge_number;
                stage_job = null;
            end else if (!chance(stage_job.beat_gap_percent)) begin
                stage_beat_t beat;
                beat        = stage_beats.pop_front();
                if (stage_job.first_beat_edge < 0) begin
                    stage_job.first_beat_edge = next_edge;
                end
                stage_valid = 1'b1;
                stage_half  = stage_job.desc.half;
                stage_list  = beat.list;
                stage_addr  = beat.addr;
                stage_data  = beat.data;
                if (stage_beats.size() == 0) begin
                    stage_job.last_beat_edge = next_edge;
                    stage_job = null;
                end
            end
        end

        // task port: start staged tasks in order
        idle_task_port();
        if (staged.size() > 0) begin
            task_record t;
            bit         ready;
            t     = staged[0];
            ready = t != stage_job && t.last_beat_edge >= 0 && next_edge > t.last_beat_edge + t.start_gap;
            if ((t.wait_idle && in_flight.size() != 0) || start_gate) begin
                ready = 1'b0;
            end
            if (ready) begin
                void'(staged.pop_front());
                task_valid     = 1'b1;
                task_half      = t.desc.half;
                task_probe     = t.desc.probe;
                task_len_a     = 10'(t.desc.len_a);
                task_len_b     = 10'(t.desc.len_b);
                task_slot      = t.desc.slot;
                task_base      = t.desc.base;
                task_epoch     = t.desc.epoch;
                t.start_edge   = next_edge;
                t.started_idle = in_flight.size() == 0;
                begin
                    probe_request_t requests[$];
                    lane_model::probe_requests(t.desc, requests);
                    t.requests_expected = requests.size();
                    t.check_rate        = t.desc.probe && t.requests_expected == t.desc.len_b;
                    foreach (requests[k]) begin
                        expected_request expected;
                        expected         = new();
                        expected.request = requests[k];
                        expected.owner   = t;
                        expected_requests.push_back(expected);
                    end
                end
                in_flight.push_back(t);
            end
        end
    endfunction

    // ======================================================================
    // Directed merges
    // ======================================================================
    function automatic void span_ids(ref vertex_id_t list[$], input longint first,
                                     input int count, input longint step);
        list.delete();
        for (int k = 0; k < count; k++) begin
            list.push_back(vertex_id_t'(first + longint'(k) * step));
        end
    endfunction

    task automatic directed_merges();
        vertex_id_t a[$];
        vertex_id_t b[$];
        task_record t;
        task_record first;
        task_record second;

        // list lengths 0, 1, 8, 9, 512
        dispatch(new_merge("empty lists", a, b));
        span_ids(b, 100, 9, 1);
        dispatch(new_merge("a empty", a, b));
        dispatch(new_merge("b empty", b, a));
        span_ids(a, 5, 1, 1);
        span_ids(b, 5, 1, 1);
        dispatch(new_merge("one ID each, equal", a, b));
        span_ids(b, 6, 1, 1);
        dispatch(new_merge("one ID each, different", a, b));
        span_ids(a, 40, 8, 1);
        span_ids(b, 40, 8, 1);
        dispatch(new_merge("eight equal", a, b));
        span_ids(a, 40, 8, 2);
        span_ids(b, 41, 8, 2);
        dispatch(new_merge("eight interleaved", a, b));
        span_ids(a, 1000, 9, 3);
        span_ids(b, 1000, 9, 3);
        dispatch(new_merge("nine equal", a, b));
        span_ids(a, 1000, 9, 2);
        span_ids(b, 1000, 9, 3);
        dispatch(new_merge("nine against nine, five common", a, b));
        span_ids(a, 77, 512, 5);
        span_ids(b, 77, 512, 5);
        t = new_merge("512 equal", a, b);
        t.show_latency = 1'b1;
        dispatch(t);
        span_ids(a, 0, 512, 2);
        span_ids(b, 1, 512, 2);
        dispatch(new_merge("512 interleaved", a, b));
        span_ids(a, 0, 512, 3);
        span_ids(b, 0, 512, 2);
        dispatch(new_merge("512 against 512, every sixth", a, b));
        drain();

        // 513 IDs and more are refused
        dispatch(new_refused("la 513", 1'b0, 513, 4));
        dispatch(new_refused("lb 513", 1'b0, 4, 513));
        dispatch(new_refused("la lb 1023", 1'b0, 1023, 1023));
        dispatch(new_refused("la 600 lb 0", 1'b0, 600, 0));
        span_ids(a, 10, 512, 1);
        span_ids(b, 10, 511, 1);
        dispatch(new_merge("512 against 511 after refusals", a, b));
        drain();

        // one list advancing alone
        span_ids(a, 1000, 512, 1);
        b = '{1003, 1100, 1200, 1300, 1400, 1500, 1511, 5000};
        t = new_merge("a 512 below b tail", a, b);
        t.show_latency = 1'b1;
        dispatch(t);
        span_ids(b, 2000, 512, 1);
        a = '{2001, 2222, 2300, 2400, 2450, 2500, 2511, 9999};
        t = new_merge("b 512 below a tail", a, b);
        t.show_latency = 1'b1;
        dispatch(t);
        span_ids(a, 10000, 512, 1);
        span_ids(b, 1, 8, 1);
        dispatch(new_merge("b 8 below a head", a, b));
        span_ids(a, 1, 8, 1);
        span_ids(b, 10000, 512, 1);
        dispatch(new_merge("a 8 below b head", a, b));
        drain();

        // equal tails in every window, differing elsewhere
        a.delete();
        b.delete();
        for (int w = 0; w < 16; w++) begin
            for (int k = 0; k < 7; k++) begin
                a.push_back(vertex_id_t'(100 * w + 2 * k));
                b.push_back(vertex_id_t'(100 * w + 3 * k + 1));
            end
            a.push_back(vertex_id_t'(100 * w + 99));
            b.push_back(vertex_id_t'(100 * w + 99));
        end
        dispatch(new_merge("equal window tails", a, b));

        // unsigned compare across bit 31 and at the top of the ID space
        span_ids(a, 64'h7FFF_FFC0, 64, 2);
        span_ids(b, 64'h7FFF_FFC0, 64, 3);
        dispatch(new_merge("across bit 31", a, b));
        span_ids(a, 64'hFFFF_FF00, 256, 1);
        b.delete();
        for (int k = 36; k >= 0; k--) begin
            b.push_back(vertex_id_t'(64'hFFFF_FFFF - 7 * k));
        end
        dispatch(new_merge("top of the ID space", a, b));
        a = '{32'h0000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF};
        b = '{32'h0000_0000, 32'h0000_0001, 32'h8000_0000, 32'hFFFF_FFFE};
        dispatch(new_merge("extremes", a, b));
        drain();

        // Tasks in both halves started on consecutive edges, long before short
        span_ids(a, 20, 300, 3);
        span_ids(b, 20, 300, 2);
        first = new_merge("pair long merge", a, b);
        span_ids(a, 20, 9, 3);
        span_ids(b, 20, 9, 6);
        second = new_merge("pair short merge", a, b);
        start_pair(first, second);
        start_pair(new_refused("pair refused first", 1'b0, 700, 5),
                   new_refused("pair refused second", 1'b0, 5, 900));
        a.delete();
        b.delete();
        first = new_merge("pair empty merge", a, b);
        first.desc.epoch = 1'b1;
        second = new_refused("pair refused after empty", 1'b0, 513, 513);
        second.desc.epoch = 1'b0;
        start_pair(first, second);
        start_pair(new_probe("pair empty probe", b, 2'd1, 32'd0),
                   new_merge("pair empty merge second", a, b));
        span_ids(a, 7, 1, 1);
        start_pair(new_merge("pair one-ID merge", a, a),
                   new_refused("pair refused probe", 1'b1, 0, 600));
        drain();

        // Stale words: a short list follows a long one in the same half
        span_ids(a, 500, 512, 1);
        span_ids(b, 500, 512, 1);
        t = new_merge("long list before a short one", a, b);
        t.half_choice = 0;
        dispatch(t);
        span_ids(a, 300, 9, 30);
        span_ids(b, 300, 9, 31);
        t = new_merge("short list over stale words", a, b);
        t.half_choice = 0;
        dispatch(t);
        drain();

        // both halves back to back, task_valid right after the last beat
        for (int k = 0; k < 8; k++) begin
            t = random_merge($sformatf("back to back %0d", k));
            t.wait_idle = 1'b0;
            t.start_gap = 0;
            dispatch(t);
        end
        drain();

        // two epochs in flight
        span_ids(a, 3, 100, 4);
        span_ids(b, 3, 100, 6);
        first = new_merge("epoch 0 in half 0", a, b);
        first.desc.epoch = 1'b0;
        first.half_choice = 0;
        first.wait_idle = 1'b0;
        second = new_merge("epoch 1 in half 1", b, a);
        second.desc.epoch = 1'b1;
        second.half_choice = 1;
        second.wait_idle = 1'b0;
        dispatch(first);
        dispatch(second);
        first = new_merge("epoch 1 in half 0", a, a);
        first.desc.epoch = 1'b1;
        first.half_choice = 0;
        first.wait_idle = 1'b0;
        second = new_merge("epoch 0 in half 1", b, b);
        second.desc.epoch = 1'b0;
        second.half_choice = 1;
        second.wait_idle = 1'b0;
        dispatch(first);
        dispatch(second);
        drain();

        // gaps between beats and shuffled beat order
        for (int k = 0; k < 6; k++) begin
            t = random_merge($sformatf("gapped beats %0d", k));
            t.beat_gap_percent = 40;
            t.shuffle_beats    = k[0];
            t.start_gap        = k;
            dispatch(t);
        end
        drain();
    endtask

    // ======================================================================
    // Directed probes
    // ======================================================================
    task automatic directed_probes();
        vertex_id_t b[$];
        task_record t;
        task_record held;
        task_record first;
        task_record second;
        bit [31:0]  base;

        // known bits: slot 3 is all ones below index 4096
        for (int i = 0; i < 4096; i++) begin
            bitmap.set_bit(3, 16'(i), 1'b1);
        end
        bitmap.set_bit(1, 16'd7, 1'b1);
        bitmap.set_bit(1, 16'd8, 1'b0);

        // list lengths 0, 1, 8, 9
        b.delete();
        dispatch(new_probe("probe lb 0", b, 2'd0, 32'd0));
        b = '{32'd1007};
        dispatch(new_probe("probe one hit", b, 2'd1, 32'd1000));
        b = '{32'd1008};
        dispatch(new_probe("probe one miss", b, 2'd1, 32'd1000));
        b = '{32'd999};
        dispatch(new_probe("probe one ID below the range", b, 2'd1, 32'd1000));
        span_ids(b, 200, 8, 1);
        dispatch(new_probe("probe 8 all hits", b, 2'd3, 32'd0));
        span_ids(b, 200, 9, 977);
        dispatch(new_probe("probe 9", b, 2'd2, 32'd150));
        drain();

        // 512 in range: one request a cycle, counts up to 512
        span_ids(b, 64'h8000_0000, 512, 7);
        t = new_probe("probe 512 all hits", b, 2'd3, 32'h8000_0000);
        t.credit_delay_min = 1;
        t.credit_delay_max = 1;
        t.answer_latency   = 6;
        dispatch(t);
        probe_ids(b, 512, 32'h1234_5678, 100);
        t = new_probe("probe 512 random", b, 2'd0, 32'h1234_5678);
        t.credit_delay_min = 2;
        t.credit_delay_max = 2;
        t.answer_latency   = 12;
        t.answer_jitter    = 3;
        dispatch(t);
        probe_ids(b, 100, 32'h0000_1000, 100);
        t = new_probe("probe fastest answers", b, 2'd2, 32'h0000_1000);
        t.credit_delay_min = 1;
        t.credit_delay_max = 1;
        t.answer_latency   = 1;
        dispatch(t);
        probe_ids(b, 100, 32'h0000_1000, 100);
        t = new_probe("probe slow hub, credits at grant", b, 2'd1, 32'h0000_1000);
        t.answer_latency   = 40;
        t.credit_delay_min = 36;
        t.credit_delay_max = 36;
        dispatch(t);
        drain();

        // refused lists, and list a ignored on a probe
        dispatch(new_refused("probe lb 513", 1'b1, 0, 513));
        dispatch(new_refused("probe lb 1023", 1'b1, 0, 1023));
        span_ids(b, 40, 5, 1);
        t = new_probe("probe with la 1000", b, 2'd3, 32'd0);
        t.desc.len_a = 1000;
        dispatch(t);
        t = new_probe("probe with la 513", b, 2'd3, 32'd0);
        t.desc.len_a = 513;
        dispatch(t);
        drain();

        // range edges, and a range that wraps past 2^32
        base = 32'h0001_0000;
        b = '{32'h0000_FFFF, 32'h0001_0000, 32'h0001_8001, 32'h0001_FFFF, 32'h0002_0000, 32'h8000_0000};
        dispatch(new_probe("probe range edges", b, 2'd2, base));
        base = 32'hFFFF_F000;
        b = '{32'h0000_0000, 32'h0000_0FFF, 32'h0000_EFFF, 32'h0000_F000, 32'h7FFF_FFFF,
              32'hFFFF_EFFF, 32'hFFFF_F000, 32'hFFFF_FFFF};
        dispatch(new_probe("probe wrapped range", b, 2'd1, base));
        probe_ids(b, 300, 32'h4000_0000, 0);
        dispatch(new_probe("probe all out of range", b, 2'd0, 32'h4000_0000));
        probe_ids(b, 300, 32'h4000_0000, 30);
        dispatch(new_probe("probe mostly out of range", b, 2'd0, 32'h4000_0000));
        drain();

        // credits withheld and returned late
        credit_hold = 1'b1;
        probe_ids(b, 40, 32'h0200_0000, 100);
        held = new_probe("probe with credits withheld", b, 2'd2, 32'h0200_0000);
        dispatch(held);
        wait_started(held);
        cycles(60);
        expect_requests_of(held, PROBE_CREDITS);
        credit_pace = 3;
        credit_hold = 1'b0;
        drain();
        credit_pace = 1;

        // a second probe queued behind one that is stalled for credits
        credit_hold = 1'b1;
        probe_ids(b, 20, 32'h0300_0000, 100);
        held = new_probe("probe stalled in half 0", b, 2'd0, 32'h0300_0000);
        held.wait_idle = 1'b0;
        dispatch(held);
        probe_ids(b, 30, 32'h0300_0000, 80);
        t = new_probe("probe queued behind the stall", b, 2'd1, 32'h0300_0000);
        t.wait_idle = 1'b0;
        dispatch(t);
        wait_started(t);
        cycles(40);
        expect_requests_of(held, PROBE_CREDITS);
        expect_requests_of(t, 0);
        credit_pace = 7;
        credit_hold = 1'b0;
        drain();
        credit_pace = 1;

        // two probes, and a probe and a merge, started on consecutive edges
        probe_ids(b, 40, 32'h0400_0000, 100);
        first = new_probe("pair probe first", b, 2'd2, 32'h0400_0000);
        probe_ids(b, 30, 32'h0500_0000, 70);
        second = new_probe("pair probe second", b, 2'd0, 32'h0500_0000);
        start_pair(first, second);
        probe_ids(b, 20, 32'h0600_0000, 100);
        first = new_probe("pair probe before merge", b, 2'd1, 32'h0600_0000);
        second = random_merge("pair merge after probe");
        start_pair(first, second);
        drain();

        // probes and merges queued behind each other in both halves
        for (int k = 0; k < 12; k++) begin
            t = (k % 3 == 1) ? random_merge($sformatf("mixed merge %0d", k))
                             : random_probe($sformatf("mixed probe %0d", k));
            random_dispatch(t);
            t.wait_idle = 1'b0;
            dispatch(t);
        end
        drain();
    endtask

    // ======================================================================
    // Resets in mid-task
    // ======================================================================
    task automatic reset_cases();
        vertex_id_t a[$];
        vertex_id_t b[$];
        task_record t;
        task_record held;

        // reset during a long merge with a probe queued behind it
        span_ids(a, 10, 512, 1);
        span_ids(b, 10, 512, 1);
        t = new_merge("merge cut by reset", a, b);
        t.wait_idle = 1'b0;
        dispatch(t);
        probe_ids(b, 64, 32'h0000_0000, 100);
        t = new_probe("probe cut by reset", b, 2'd1, 32'h0000_0000);
        t.wait_idle = 1'b0;
        dispatch(t);
        wait_started(t);
        cycles(20);
        start_reset(16, 1'b0);
        a = '{32'd77};
        b = '{32'd77};
        t = new_merge("first beat after reset", a, b);
        dispatch(t);
        wait_reset();
        drain();
        if (t.first_beat_edge != release_edge + 1) begin
            fail($sformatf("first beat after reset sampled at edge %0d, reset pin high from edge %0d",
                           t.first_beat_edge, release_edge));
        end

        // reset with eight requests out and no credit back
        credit_hold = 1'b1;
        probe_ids(b, 64, 32'h0010_0000, 100);
        held = new_probe("probe with credits out at reset", b, 2'd2, 32'h0010_0000);
        held.answer_latency = 30;
        dispatch(held);
        wait_started(held);
        cycles(40);
        expect_requests_of(held, PROBE_CREDITS);
        start_reset(16, 1'b0);
        t = new_refused("task_valid first after reset", 1'b0, 600, 3);
        dispatch(t);
        wait_reset();
        drain();
        if (t.start_edge != release_edge + 1) begin
            fail($sformatf("first task_valid after reset sampled at edge %0d, reset pin high from edge %0d",
                           t.start_edge, release_edge));
        end

        // eight credits again after reset
        probe_ids(b, 24, 32'h0020_0000, 100);
        held = new_probe("probe after reset, credits withheld", b, 2'd3, 32'h0020_0000);
        dispatch(held);
        wait_started(held);
        cycles(40);
        expect_requests_of(held, PROBE_CREDITS);
        credit_hold = 1'b0;
        drain();

        // reset in mid-staging, then the same half again
        span_ids(a, 1, 512, 3);
        span_ids(b, 1, 512, 4);
        t = new_merge("staging cut by reset", a, b);
        t.half_choice = 0;
        t.beat_gap_percent = 20;
        dispatch(t);
        cycles(50);
        start_reset(16, 1'b0);
        span_ids(a, 2, 100, 3);
        span_ids(b, 2, 90, 4);
        t = new_merge("restaged after reset", a, b);
        t.half_choice = 0;
        dispatch(t);
        wait_reset();
        drain();

        // Test mode takes the reset from the pin, so the first beat can be
        // sampled on the first edge that sees the pin high.
        span_ids(a, 10, 512, 1);
        span_ids(b, 10, 512, 1);
        t = new_merge("merge cut by test-mode reset", a, b);
        dispatch(t);
        span_ids(a, 30, 200, 1);
        held = new_merge("staging cut by test-mode reset", a, b);
        held.wait_idle = 1'b0;
        dispatch(held);
        while (stage_job != held) begin
            @(posedge clk_core);
        end
        cycles(5);
        start_reset(16, 1'b1);
        span_ids(a, 9, 17, 2);
        span_ids(b, 9, 17, 3);
        t = new_merge("first beat after test-mode reset", a, b);
        dispatch(t);
        wait_reset();
        drain();
        if (t.first_beat_edge != release_edge) begin
            fail($sformatf("first beat after test-mode reset sampled at edge %0d, reset pin high from edge %0d",
                           t.first_beat_edge, release_edge));
        end

        // both halves right after reset, still in test mode
        for (int k = 0; k < 6; k++) begin
            t = (k % 2 == 0) ? random_merge($sformatf("after reset %0d", k))
                             : random_probe($sformatf("after reset %0d", k));
            random_dispatch(t);
            t.wait_idle = 1'b0;
            dispatch(t);
        end
        drain();

        // back to the reset register, reset while idle
        reset_lane(16, 1'b0);
        for (int k = 0; k < 4; k++) begin
            t = random_merge($sformatf("after idle reset %0d", k));
            dispatch(t);
        end
        drain();
    endtask

    // ======================================================================
    // Random tasks against the model
    // ======================================================================
    task automatic random_tasks(int count);
        task_record t;
        for (int k = 0; k < count; k++) begin
            if (chance(3)) begin
                bit probe;
                int len_a;
                int len_b;
                probe = chance(50);
                len_a = random_range(0, 1023);
                len_b = random_range(513, 1023);
                t = new_refused($sformatf("random %0d refused", k), probe, len_a, len_b);
                if (!t.desc.probe && chance(50)) begin
                    t.desc.len_a = random_range(513, 1023);
                    t.desc.len_b = random_range(0, 1023);
                end
            end else if (chance(45)) begin
                t = random_probe($sformatf("random %0d", k));
            end else begin
                t = random_merge($sformatf("random %0d", k));
            end
            random_dispatch(t);
            if (chance(6)) begin
                task_record second;
                second = chance(50) ? random_probe($sformatf("random %0d pair", k))
                                    : random_merge($sformatf("random %0d pair", k));
                random_dispatch(second);
                start_pair(t, second);
                continue;
            end
            dispatch(t);
            while (pending_dispatch.size() > 2) begin
                @(posedge clk_core);
            end
            if (chance(4)) begin
                credit_hold = 1'b1;
                cycles(random_range(10, 80));
                credit_pace = random_range(1, 3);
                credit_hold = 1'b0;
            end
        end
        drain();
        credit_pace = 1;
    endtask

    // ======================================================================
    // Sustained merges for the rate figure
    // ======================================================================
    task automatic workload(int count);
        vertex_id_t a[$];
        vertex_id_t b[$];
        task_record t;
        for (int k = 0; k < count; k++) begin
            case (k % 10)
                0: begin
                    span_ids(a, 1000, 512, 1);
                    sorted_ids(b, 8, 1000, 600);
                    b[7] = 32'd5000;
                    t = new_merge($sformatf("workload %0d a 512 below b tail", k), a, b);
                end
                1: begin
                    span_ids(b, 1000, 512, 1);
                    sorted_ids(a, 8, 1000, 600);
                    a[7] = 32'd5000;
                    t = new_merge($sformatf("workload %0d b 512 below a tail", k), a, b);
                end
                2: begin
                    sorted_ids(a, 512, 0, 700);
                    sorted_ids(b, 512, 0, 700);
                    t = new_merge($sformatf("workload %0d 512 each", k), a, b);
                end
                default: t = random_merge($sformatf("workload %0d", k));
            endcase
            t.measure = 1'b1;
            dispatch(t);
            while (pending_dispatch.size() > 1) begin
                @(posedge clk_core);
            end
        end
        drain();
    endtask

    // ======================================================================
    // Run control
    // ======================================================================
    initial begin
        int limit;

        // bench state before any edge, so a random start state is harmless
        edge_number       = 0;
        reset_seen_n      = 2'b11;
        checks_on         = 1'b0;
        run_done          = 1'b0;
        errors            = 0;
        tasks_created     = 0;
        tasks_counted     = 0;
        requests_total    = 0;
        last_count_edge   = 0;
        last_answer_due   = 0;
        merge_excess_max  = -1000;
        merge_excess_la   = 0;
        merge_excess_lb   = 0;
        measured_merges   = 0;
        half_busy[0]      = 1'b0;
        half_busy[1]      = 1'b0;
        last_staged_half  = 1'b1;
        stage_job         = null;
        credit_hold       = 1'b0;
        start_gate        = 1'b0;
        credit_pace       = 1;
        credit_pace_count = 0;
        release_pending   = 1'b0;
        release_edge      = -1;
        reset_test_mode   = 1'b0;
        reset_remaining   = 16;
        rst_core_n        = 1'b0;
        test_mode         = 1'b0;
        scan_en           = 1'b0;
        scan_in           = 3'b000;
        probe_credit      = 1'b0;
        probe_rsp_valid   = 1'b0;
        probe_rsp_hit     = 1'b0;
        stage_valid       = 1'b0;
        task_valid        = 1'b0;
        pending_dispatch.delete();
        staged.delete();
        in_flight.delete();
        expected_requests.delete();
        answers.delete();
        credit_due.delete();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "random";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        inject_error = $test$plusargs("inject_error");
        excess_limit = MERGE_FIXED_CYCLES;
        if ($value$plusargs("excess_limit=%d", limit) && limit < excess_limit) begin
            excess_limit = limit;
        end
        max_edges    = 200000;
        task_timeout = 3000;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        void'(random32());

        bitmap = new();
        for (int s = 0; s < SLOTS; s++) begin
            for (int w = 0; w < SLOT_BITS / 32; w++) begin
                bitmap.words[s][w] = random32();
            end
        end
        model  = new(bitmap);
        ledger = new();

        $display("sie_lane_tb test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        reset_lane(16, 1'b0);
        cycles(2);

        case (test_name)
            "merge":    directed_merges();
            "probe":    directed_probes();
            "reset":    reset_cases();
            "random":   random_tasks(160);
            "workload": workload(200);
            default:    fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
