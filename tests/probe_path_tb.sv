// ==========================================================================
// probe_path_tb.sv: bench of the bitmap cache and probe crossbar
// ==========================================================================

`timescale 1ns/1ps

module probe_path_tb;

    import sie_lane_model_pkg::*;

    localparam int LANES = 4;

    // ======================================================================
    // Ports
    // ======================================================================
    // An initial value rather than an assignment, so that no edge is seen at
    // time zero in a four-state simulator.
    logic         clk_core = 1'b0;
    logic         rst_n;
    logic         scan_en;

    logic [3:0]   lane_req_valid;
    logic [7:0]   lane_req_slot;
    logic [63:0]  lane_req_index;
    logic [3:0]   lane_credit;
    logic [3:0]   lane_rsp_valid;
    logic [3:0]   lane_rsp_hit;

    logic         fill_valid;
    logic [1:0]   fill_slot;
    logic [7:0]   fill_word;
    logic [255:0] fill_data;

    sie_probe_path dut (
        .clk_core       (clk_core),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_req_valid (lane_req_valid),
        .lane_req_slot  (lane_req_slot),
        .lane_req_index (lane_req_index),
        .lane_credit    (lane_credit),
        .lane_rsp_valid (lane_rsp_valid),
        .lane_rsp_hit   (lane_rsp_hit),
        .fill_valid     (fill_valid),
        .fill_slot      (fill_slot),
        .fill_word      (fill_word),
        .fill_data      (fill_data)
    );

    // ======================================================================
    // Settings and random source
    // ======================================================================
    real       period_ns;
    int        round_trip_limit;
    bit        inject_error;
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

    function automatic bit random_bit();
        return 1'(random32() >> 31);
    endfunction

    // ======================================================================
    // Bench state
    // ======================================================================
    class sent_probe;
        bit [1:0]  slot;
        bit [15:0] index;
        int        launch_edge;
        bit        expected_hit;
    endclass

    typedef struct {
        bit [1:0]   slot;
        bit [7:0]   word;
        bit [255:0] data;
    } fill_beat_t;

    hub_bitmap      bitmap;
    probe_request_t to_send [LANES][$];
    sent_probe      open_probes [LANES][$];
    int             credits [LANES];
    bit             credit_in [LANES];
    int             requests_sent [LANES];
    int             credits_back [LANES];
    int             launch_log [LANES][$];
    int             answer_log [LANES][$];
    int             round_trip_log [LANES][$];
    int             send_gap_percent [LANES];
    fill_beat_t     fill_queue[$];
    int             fill_gap_percent;

    int             edge_number;
    bit             lanes_run;
    int             checks_from;
    int             errors;
    int             answers_total;
    int             round_trip_figure;
    bit             run_done;

    // ======================================================================
    // Clock
    // ======================================================================
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0) clk_core = ~clk_core;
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

    function automatic void finish_run();
        if (run_done) begin
            return;
        end
        run_done = 1'b1;
        $display("answers %0d errors %0d edges %0d", answers_total, errors, edge_number);
        if (round_trip_figure >= 0) begin
            $display("FIGURE probe_round_trip_cycles %0d", round_trip_figure);
        end
        if (errors == 0 && answers_total > 0 && round_trip_figure >= 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // ======================================================================
    // Lanes and fill source, as registers on the rising edge
    // ======================================================================
    // Each lane registers the credit pin and then its counter, so a credit
    // seen on edge n can launch a request on edge n+2: the slow end of a
    // lane's credit loop.
    always @(posedge clk_core) begin
        edge_number = edge_number + 1;

        for (int l = 0; l < LANES; l++) begin
            bit send;

            // result register
            if (edge_number >= checks_from) begin
                if ($isunknown(lane_rsp_valid[l]) || $isunknown(lane_credit[l])) begin
                    fail($sformatf("lane %0d: unknown rsp_valid %b or credit %b", l,
                                   lane_rsp_valid[l], lane_credit[l]));
                end else if (lane_rsp_valid[l]) begin
                    capture_answer(l);
                end
            end

            // request register
            send = lanes_run && to_send[l].size() > 0 && credits[l] > 0 &&
                   !(send_gap_percent[l] > 0 && random_below(100) < send_gap_percent[l]);
            if (send) begin
                probe_request_t request;
                sent_probe      probe;
                request                     = to_send[l].pop_front();
                probe                       = new();
                probe.slot                  = request.slot;
                probe.index                 = request.index;
                probe.launch_edge           = edge_number;
                probe.expected_hit          = bitmap.hit(request.slot, request.index);
                open_probes[l].push_back(probe);
                launch_log[l].push_back(edge_number);
                requests_sent[l]++;
                lane_req_valid[l]          <= 1'b1;
                lane_req_slot[2*l +: 2]    <= request.slot;
                lane_req_index[16*l +: 16] <= request.index;
            end else begin
                lane_req_valid[l]          <= 1'b0;
                lane_req_slot[2*l +: 2]    <= 2'(random32());
                lane_req_index[16*l +: 16] <= 16'(random32());
            end

            // credit register and counter
            credits[l] = credits[l] - int'(send) + int'(credit_in[l]);
            if (credits[l] > PROBE_CREDITS) begin
                fail($sformatf("lane %0d: %0d credits, more than were lent", l, credits[l]));
            end
            credit_in[l] = 1'b0;
            if (edge_number >= checks_from && lane_credit[l] === 1'b1) begin
                credit_in[l] = 1'b1;
                credits_back[l]++;
                if (credits_back[l] > requests_sent[l]) begin
                    fail($sformatf("lane %0d: credit %0d returned for %0d requests", l,
                                   credits_back[l], requests_sent[l]));
                end
            end
        end

        // fill source
        if (fill_queue.size() > 0 && random_below(100) >= fill_gap_percent) begin
            fill_beat_t beat;
            beat        = fill_queue.pop_front();
            fill_valid <= 1'b1;
            fill_slot  <= beat.slot;
            fill_word  <= beat.word;
            fill_data  <= beat.data;
        end else begin
            fill_valid <= 1'b0;
            fill_slot  <= 2'(random32());
            fill_word  <= 8'(random32());
            for (int w = 0; w < 8; w++) begin
                fill_data[32*w +: 32] <= random32();
            end
        end

        if (edge_number > 200000) begin
            fail("watchdog: run exceeded 200000 edges");
            finish_run();
        end
    end

    function automatic void capture_answer(int l);
        sent_probe probe;
        bit        expected;
        if (open_probes[l].size() == 0) begin
            fail($sformatf("lane %0d: answer with no request open", l));
            return;
        end
        probe    = open_probes[l].pop_front();
        expected = probe.expected_hit;
        answers_total++;
        if (inject_error && answers_total == 10) begin
            expected = !expected;
        end
        if (lane_rsp_hit[l] !== expected) begin
            fail($sformatf("lane %0d: slot %0d index %0d answered %b, bitmap holds %b (launched at %0d)",
                           l, probe.slot, probe.index, lane_rsp_hit[l], expected, probe.launch_edge));
        end
        answer_log[l].push_back(edge_number);
        round_trip_log[l].push_back(edge_number - probe.launch_edge);
    endfunction

    // ======================================================================
    // Test steps, on the falling edge
    // ======================================================================
    task automatic cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    function automatic void clear_logs();
        for (int l = 0; l < LANES; l++) begin
            launch_log[l].delete();
            answer_log[l].delete();
            round_trip_log[l].delete();
        end
    endfunction

    function automatic bit lanes_idle();
        for (int l = 0; l < LANES; l++) begin
            if (to_send[l].size() > 0 || open_probes[l].size() > 0 || credits[l] != PROBE_CREDITS) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_idle(string step);
        int waited = 0;
        while (!lanes_idle() || fill_queue.size() > 0) begin
            @(negedge clk_core);
            waited++;
            if (waited > 40000) begin
                fail($sformatf("%s: lanes not idle after %0d cycles", step, waited));
                for (int l = 0; l < LANES; l++) begin
                    $display("lane %0d: %0d to send, %0d open, %0d credits", l,
                             to_send[l].size(), open_probes[l].size(), credits[l]);
                end
                finish_run();
            end
        end
        cycles(4);
    endtask

    function automatic void queue_probe(int l, bit [1:0] slot, bit [15:0] index);
        probe_request_t request;
        request.slot  = slot;
        request.index = index;
        to_send[l].push_back(request);
    endfunction

    // Bitmap kinds: 0 random, 1 sparse, 2 dense, 3 complement of the copy,
    // 4 all zeros, 5 all ones
    task automatic fill_slot_with(int slot, int kind);
        for (int w = 0; w < SLOT_BITS / 32; w++) begin
            bit [31:0] value;
            case (kind)
                0: value = random32();
                1: value = random32() & random32();
                2: value = random32() | random32();
                3: value = ~bitmap.words[slot][w];
                4: value = '0;
                default: value = '1;
            endcase
            bitmap.words[slot][w] = value;
        end
        for (int k = 0; k < FILL_BEATS; k++) begin
            fill_beat_t beat;
            beat.slot = 2'(slot);
            beat.word = 8'(k);
            beat.data = bitmap.fill_beat(slot, k);
            fill_queue.push_back(beat);
        end
    endtask

    function automatic void check_equal_round_trips(string step, int lane, int expected);
        for (int k = 0; k < round_trip_log[lane].size(); k++) begin
            if (round_trip_log[lane][k] != expected) begin
                fail($sformatf("%s: lane %0d probe %0d round trip %0d, uncontended %0d", step, lane, k,
                               round_trip_log[lane][k], expected));
                return;
            end
        end
    endfunction

    function automatic void check_answer_spacing(string step, int lane, int spacing);
        for (int k = 1; k < answer_log[lane].size(); k++) begin
            if (answer_log[lane][k] - answer_log[lane][k-1] != spacing) begin
                fail($sformatf("%s: lane %0d answers %0d and %0d at edges %0d and %0d, expected %0d apart",
                               step, lane, k - 1, k, answer_log[lane][k-1], answer_log[lane][k], spacing));
                return;
            end
        end
    endfunction

    function automatic void check_launch_spacing(string step, int lane);
        for (int k = 1; k < launch_log[lane].size(); k++) begin
            if (launch_log[lane][k] != launch_log[lane][k-1] + 1) begin
                fail($sformatf("%s: lane %0d stalled for credits between edges %0d and %0d",
                               step, lane, launch_log[lane][k-1], launch_log[lane][k]));
                return;
            end
        end
    endfunction

    // A slot grants one probe a cycle: every edge from the first answer to
    // the last carries exactly `per_edge` answers over the lanes given.
    function automatic void check_slot_rate(string step, bit [3:0] lanes, int per_edge);
        int count[int];
        int first = -1;
        int last  = -1;
        for (int l = 0; l < LANES; l++) begin
            if (lanes[l]) begin
                for (int k = 0; k < answer_log[l].size(); k++) begin
                    int e;
                    e = answer_log[l][k];
                    count[e] = count.exists(e) ? count[e] + 1 : 1;
                    first = (first < 0 || e < first) ? e : first;
                    last  = (e > last) ? e : last;
                end
            end
        end
        for (int e = first; e <= last; e++) begin
            int seen;
            seen = count.exists(e) ? count[e] : 0;
            if (seen != per_edge) begin
                fail($sformatf("%s: %0d answers at edge %0d, expected %0d every edge from %0d to %0d",
                               step, seen, e, per_edge, first, last));
                return;
            end
        end
    endfunction

    // ======================================================================
    // Steps
    // ======================================================================
    task automatic uncontended();
        int single;
        single = -1;

        // one probe at a time from each lane, at the first and last bit of
        // each of the four banks and at both word ends
        for (int l = 0; l < LANES; l++) begin
            bit [15:0] corners[10];
            corners = '{16'h0000, 16'h003F, 16'h0040, 16'h007F, 16'h0080, 16'h00BF,
                        16'h00C0, 16'h00FF, 16'hFF00, 16'hFFFF};
            foreach (corners[k]) begin
                clear_logs();
                queue_probe(l, 2'((l + k) % SLOTS), corners[k]);
                wait_idle("single probe");
                if (round_trip_log[l].size() != 1) begin
                    fail($sformatf("single probe: lane %0d got %0d answers", l, round_trip_log[l].size()));
                end else begin
                    if (single < 0) begin
                        single = round_trip_log[l][0];
                    end
                    check_equal_round_trips("single probe", l, single);
                end
            end
        end

        // four lanes at once, each on a slot of its own
        clear_logs();
        for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 64; k++) begin
                queue_probe(l, 2'(l), 16'(random32()));
            end
        end
        wait_idle("four lanes on four slots");
        for (int l = 0; l < LANES; l++) begin
            check_equal_round_trips("four lanes on four slots", l, single);
            check_launch_spacing("four lanes on four slots", l);
            check_answer_spacing("four lanes on four slots", l, 1);
        end

        round_trip_figure = single;
        $display("uncontended probe round trip %0d edges, from request launch to result capture", single);
        if (single > round_trip_limit) begin
            fail($sformatf("probe round trip %0d edges, over the limit of %0d", single, round_trip_limit));
        end
        if (single != ROUND_TRIP_PLANNED) begin
            $display("note: round trip %0d differs from the %0d edges of the plan", single, ROUND_TRIP_PLANNED);
        end
    endtask

    task automatic contended();
        int shares [LANES];

        // four lanes on one slot: one grant a cycle, one answer in four each
        clear_logs();
        for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 64; k++) begin
                queue_probe(l, 2'd1, 16'(random32()));
            end
        end
        wait_idle("four lanes on slot 1");
        check_slot_rate("four lanes on slot 1", 4'b1111, 1);
        for (int l = 0; l < LANES; l++) begin
            shares[l] = answer_log[l].size();
            check_answer_spacing("four lanes on slot 1", l, LANES);
        end
        $display("four lanes on one slot: answers per lane %0d %0d %0d %0d, one answer in %0d edges each",
                 shares[0], shares[1], shares[2], shares[3],
                 (answer_log[0][63] - answer_log[0][0]) / 63);

        // two pairs on two slots
        clear_logs();
        for (int k = 0; k < 48; k++) begin
            queue_probe(0, 2'd2, 16'(random32()));
            queue_probe(1, 2'd2, 16'(random32()));
            queue_probe(2, 2'd0, 16'(random32()));
            queue_probe(3, 2'd0, 16'(random32()));
        end
        wait_idle("two lanes on each of slots 2 and 0");
        check_slot_rate("two lanes on slot 2", 4'b0011, 1);
        check_slot_rate("two lanes on slot 0", 4'b1100, 1);
        for (int l = 0; l < LANES; l++) begin
            check_answer_spacing("two lanes on a slot", l, 2);
        end

        // three lanes on one slot beside a lane alone on another
        clear_logs();
        for (int k = 0; k < 48; k++) begin
            queue_probe(0, 2'd3, 16'(random32()));
            queue_probe(1, 2'd3, 16'(random32()));
            queue_probe(2, 2'd3, 16'(random32()));
            queue_probe(3, 2'd2, 16'(random32()));
        end
        wait_idle("three lanes on slot 3, one on slot 2");
        check_slot_rate("three lanes on slot 3", 4'b0111, 1);
        for (int l = 0; l < 3; l++) begin
            check_answer_spacing("three lanes on slot 3", l, 3);
        end
        check_equal_round_trips("lane alone on slot 2", 3, round_trip_figure);
        check_launch_spacing("lane alone on slot 2", 3);
    endtask

    // Random traffic on slots 0 to 2 while slot 3 is refilled
    task automatic traffic_with_fill();
        clear_logs();
        fill_gap_percent = 20;
        fill_slot_with(3, 1);
        for (int l = 0; l < LANES; l++) begin
            send_gap_percent[l] = 10 * l;
            for (int k = 0; k < 400; k++) begin
                queue_probe(l, 2'(random_below(3)), 16'(random32()));
            end
        end
        wait_idle("traffic during a fill");
        fill_gap_percent = 0;
        for (int l = 0; l < LANES; l++) begin
            send_gap_percent[l] = 0;
            for (int k = 0; k < 64; k++) begin
                queue_probe(l, 2'd3, 16'(random32()));
            end
        end
        wait_idle("probes of the refilled slot");
    endtask

    // A refill with other bits leaves no stale ones
    task automatic refill(int slot, int kind, string step);
        int stale;
        bit [15:0] index;
        stale = 0;
        fill_slot_with(slot, kind);
        wait_idle(step);
        for (int l = 0; l < LANES; l++) begin
            for (int k = 0; k < 256; k++) begin
                index = 16'(random32());
                queue_probe(l, 2'(slot), index);
                stale += int'(!bitmap.hit(2'(slot), index));
            end
        end
        wait_idle(step);
        $display("%s: 1024 probes, %0d of them on bits that are now zero", step, stale);
    endtask

    // ======================================================================
    // Run control
    // ======================================================================
    initial begin
        int limit;

        edge_number       = 0;
        errors            = 0;
        answers_total     = 0;
        round_trip_figure = -1;
        run_done          = 1'b0;
        lanes_run         = 1'b0;
        checks_from       = 1 << 30;
        fill_gap_percent  = 0;
        rst_n             = 1'b0;
        scan_en           = 1'b0;
        lane_req_valid    = '0;
        lane_req_slot     = '0;
        lane_req_index    = '0;
        fill_valid        = 1'b0;
        fill_slot         = '0;
        fill_word         = '0;
        fill_data         = '0;
        for (int l = 0; l < LANES; l++) begin
            credits[l]          = PROBE_CREDITS;
            credit_in[l]        = 1'b0;
            requests_sent[l]    = 0;
            credits_back[l]     = 0;
            send_gap_percent[l] = 0;
            to_send[l].delete();
            open_probes[l].delete();
        end
        fill_queue.delete();

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        round_trip_limit = ROUND_TRIP_LIMIT;
        if ($value$plusargs("round_trip_limit=%d", limit) && limit < round_trip_limit) begin
            round_trip_limit = limit;
        end
        inject_error = $test$plusargs("inject_error");
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
        void'(random32());
        bitmap = new();

        // reset, then judge outputs from two edges after release
        cycles(16);
        rst_n       = 1'b1;
        checks_from = edge_number + 3;
        cycles(4);
        lanes_run   = 1'b1;

        fill_gap_percent = 10;
        fill_slot_with(0, 0);
        fill_slot_with(1, 1);
        fill_slot_with(2, 2);
        fill_slot_with(3, 0);
        wait_idle("first fill");
        fill_gap_percent = 0;

        uncontended();
        contended();
        traffic_with_fill();
        refill(0, 3, "slot 0 refilled with its complement");
        refill(2, 4, "slot 2 refilled with zeros");
        refill(2, 5, "slot 2 refilled with ones");

        for (int l = 0; l < LANES; l++) begin
            if (credits_back[l] != requests_sent[l]) begin
                fail($sformatf("lane %0d: %0d credits back for %0d requests", l,
                               credits_back[l], requests_sent[l]));
            end
        end
        finish_run();
    end

endmodule
