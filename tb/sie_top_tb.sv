// ==========================================================================
// sie_top_tb.sv: self-checking testbench of the engine top
// ==========================================================================

`timescale 1ns / 1ps

module sie_top_tb;

    import sie_engine_model_pkg::*;

    typedef beat_t        packet_t [$];
    typedef logic [31:0]  id_list_t [$];
    typedef sie_bitmap    bitmap_t;

    // ======================================================================
    // Engine
    // ======================================================================

    logic         clk_core      = 1'b0;
    logic         clk_fab       = 1'b0;
    logic         rst_core_n    = 1'b0;
    logic         rst_fab_n     = 1'b0;
    logic [255:0] fetch_tdata   = '0;
    logic         fetch_tvalid  = 1'b0;
    logic         fetch_tlast   = 1'b0;
    logic         fetch_tready;
    logic [63:0]  result_tdata;
    logic         result_tvalid;
    logic         result_tlast;
    logic [1:0]   result_tuser;
    logic         result_tready = 1'b0;
    logic         scan_en       = 1'b0;
    logic         test_mode     = 1'b0;
    logic [15:0]  scan_in       = '0;
    logic [15:0]  scan_out;

    sie_top dut (
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .rst_core_n    (rst_core_n),
        .rst_fab_n     (rst_fab_n),
        .fetch_tdata   (fetch_tdata),
        .fetch_tvalid  (fetch_tvalid),
        .fetch_tlast   (fetch_tlast),
        .fetch_tready  (fetch_tready),
        .result_tdata  (result_tdata),
        .result_tvalid (result_tvalid),
        .result_tlast  (result_tlast),
        .result_tuser  (result_tuser),
        .result_tready (result_tready),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ======================================================================
    // Settings
    // ======================================================================

    string       test_name       = "workload";
    string       only_section    = "";
    string       current_section = "start";
    int unsigned seed            = 1;
    int unsigned iterations      = 0;
    bit          verbose         = 1'b0;
    // Each clock and the reset length come from a value of their own:
    // clk_core from +period_ns, clk_fab from +fabric_period_ns, each reset
    // for the interface's 16 ns minimum, and the shift mode's clocks at
    // 10 ns. No period is derived from another clock's.
    real         period_argument = 1.0;
    real         fabric_argument = 1.333;
    real         core_period     = 1.0;
    real         fabric_period   = 1.333;
    real         fabric_high     = 0.666;
    real         fabric_low      = 0.667;
    real         reset_length    = 16.0;
    real         shift_period    = 10.0;
    real         fabric_phase    = 0.0;
    // The reset sweeps were laid out for a 1.0 ns core clock and a 1.333 ns
    // fabric clock. Their offsets scale with whichever clock is slower
    // against that pair, so that each sweep spans at least as many cycles
    // of each clock as it does there.
    real         sweep_scale     = 1.0;

    // ======================================================================
    // Bench state
    // ======================================================================

    sie_engine_tracker tracker;
    bit                finished = 1'b0;

    // fetch engine
    beat_t           send_queue [$];
    bit              presenting            = 1'b0;
    int unsigned     gap_percent           = 0;
    bit              in_packet             = 1'b0;
    bit              core_discard          = 1'b1;
    bit              drop_to_last          = 1'b0;
    longint unsigned beats_accepted        = 0;
    realtime         last_accept_time      = 0.0;
    longint unsigned stalled_edges         = 0;
    int unsigned     fabric_low_edges      = 0;
    int unsigned     core_low_fabric_edges = 0;
    bit              fabric_reset_taken    = 1'b0;
    bit              fabric_started        = 1'b0;
    bit              first_access_armed    = 1'b0;
    logic            next_tvalid           = 1'b0;
    logic [255:0]    next_tdata            = '0;
    logic            next_tlast            = 1'b0;
    event            beat_taken;

    // result port
    longint unsigned core_edges     = 0;
    int unsigned     core_low_edges = 0;
    bit              core_started   = 1'b0;
    int unsigned     core_falls     = 0;
    bit              hold_pending   = 1'b0;
    message_t        held           = '0;
    int unsigned     hold_falls     = 0;
    int unsigned     ready_percent  = 100;
    bit              ready_low      = 1'b0;
    logic            next_tready    = 1'b0;
    message_t        seen_log [$];
    realtime         seen_time [$];

    // resets
    int unsigned     resets_done          = 0;
    bit              reset_core_request   = 1'b0;
    bit              reset_fabric_request = 1'b0;
    event            reset_request;
    event            reset_finished;
    bit              test_mode_request    = 1'b0;
    event            mode_request;
    logic [7:0]      first_read_address   = ADDRESS_EPOCH;

    // The draws of the release 1.3 addresses come from a generator of their
    // own, so that the random traffic keeps the sequence of release 1.2
    int              map_seed             = 1;

    // Release 1.5: the flush bursts of the random runs draw from a generator
    // of their own too. The epoch test counts the flushes that it sends, and
    // can make the first access after a reset a write.
    int              epoch_seed           = 1;
    logic [7:0]      open_epoch_sent      = '0;
    bit              first_access_write   = 1'b0;

    // slot contents as sent, and totals worked out by the bench
    logic [31:0]     range_base_value = '0;
    logic [31:0]     slot_hub_value [4];
    bitmap_t         slot_image [4];
    int unsigned     lengths_expect [32];
    bit              lengths_error [32];

    // Procedures are class methods, so that the simulator compiles each
    // of them once instead of expanding it at every call.
    class bench;

        // ==================================================================
        // Verdict
        // ==================================================================

        static function void fail(string text);
            if (finished) begin
                return;
            end
            finished = 1'b1;
            $display("ERROR at %0.3f ns, test %s, section %s: %s", $realtime, test_name,
                     current_section, text);
            $display("BENCH FAIL");
            $finish;
        endfunction

        static function void note(string text);
            $display("%0.3f ns %s: %s", $realtime, current_section, text);
        endfunction

        // ==================================================================
        // Random values
        // ==================================================================

        static function int unsigned pick(int unsigned low, int unsigned high);
            return low + $urandom_range(high - low);
        endfunction

        static function bit chance(int unsigned percent);
            return $urandom_range(99) < percent;
        endfunction

        static function logic [255:0] noise();
            logic [255:0] value;
            for (int w = 0; w < 8; w++) begin
                value[32*w +: 32] = $urandom();
            end
            return value;
        endfunction

        // ==================================================================
        // Fetch engine
        // ==================================================================

        // A beat that reaches the core is given to the tracker. During a core
        // reset every beat is lost in the FIFO clear, and after it the engine
        // drops the rest of a packet that the clear cut.
        static function void accept_beat(beat_t beat);
            beats_accepted++;
            last_accept_time = $realtime;
            if (verbose) begin
                note($sformatf("beat %0d taken, word 0 %08h, last %0d", beats_accepted,
                               beat.data[31:0], beat.last));
            end
            if (drop_to_last && !core_discard) begin
                drop_to_last = !beat.last;
            end else if (!core_discard) begin
                tracker.push_beat(beat);
                if (tracker.failed) begin
                    fail(tracker.failure);
                end
            end
            in_packet = !beat.last;
            -> beat_taken;
        endfunction

        // The fetch engine shares rst_fab_n: it abandons the packet in progress
        // and restarts at a header.
        static function void fabric_reset_edge();
            beat_t beat;
            tracker.fabric_reset();
            if (tracker.failed) begin
                fail(tracker.failure);
            end
            if (in_packet) begin
                while (send_queue.size() > 0) begin
                    beat = send_queue.pop_front();
                    if (beat.last) begin
                        break;
                    end
                end
            end
            in_packet    = 1'b0;
            drop_to_last = 1'b0;
        endfunction

        static function void fabric_edge();
            beat_t       beat;
            int unsigned quiet_edge;
            fabric_low_edges      = rst_fab_n ? 0 : fabric_low_edges + 1;
            core_low_fabric_edges = rst_core_n ? 0 : core_low_fabric_edges + 1;
            if (fabric_low_edges >= 4) begin
                fabric_started = 1'b1;
            end

            // port checks. With test_mode at 1 the reset ports bypass their
            // synchronizers, so fetch_tready is low from the first edge.
            quiet_edge = (test_mode === 1'b1) ? 1 : 4;
            if (fabric_started) begin
                if ($isunknown(fetch_tready)) begin
                    fail("fetch_tready is unknown");
                end
                if (fabric_low_edges >= quiet_edge && fetch_tready !== 1'b0) begin
                    fail("fetch_tready high while the fabric domain is in reset");
                end
                if (core_low_fabric_edges >= quiet_edge && fetch_tready !== 1'b0) begin
                    fail($sformatf("fetch_tready high at fabric edge %0d after rst_core_n fell",
                                   core_low_fabric_edges));
                end
            end

            // handshake
            if (presenting && fetch_tready === 1'b1) begin
                beat = send_queue.pop_front();
                presenting = 1'b0;
                accept_beat(beat);
            end else if (presenting) begin
                stalled_edges++;
            end

            // next beat
            if (!rst_fab_n) begin
                if (!fabric_reset_taken) begin
                    fabric_reset_taken = 1'b1;
                    fabric_reset_edge();
                end
                presenting = 1'b0;
            end else begin
                fabric_reset_taken = 1'b0;
                if (!presenting && send_queue.size() > 0
                    && (first_access_armed || !chance(gap_percent))) begin
                    presenting = 1'b1;
                end
                if (first_access_armed) begin
                    first_access_armed = 1'b0;
                    if (!presenting) begin
                        fail("no beat presented in the first fabric cycle after the reset");
                    end
                end
            end

            next_tvalid = presenting;
            next_tdata  = presenting ? send_queue[0].data : noise();
            next_tlast  = presenting ? send_queue[0].last : chance(50);
        endfunction

        // ==================================================================
        // Result port
        // ==================================================================

        // A core reset cuts what the engine holds: a message on the port may be
        // withdrawn at the first two core edges, and from the third edge on the
        // port stays quiet until the reset ends. With test_mode at 1 the port
        // is quiet from the first edge, and the models restart there.
        static function void result_edge();
            message_t    message;
            int unsigned quiet_edge;
            int unsigned model_edge;
            quiet_edge = (test_mode === 1'b1) ? 1 : 3;
            model_edge = (test_mode === 1'b1) ? 1 : 2;
            core_edges++;
            core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
            if (core_low_edges >= 3) begin
                core_started = 1'b1;
            end

            if (core_started) begin
                if ($isunknown(result_tvalid)) begin
                    fail("result_tvalid is unknown");
                end
                if (core_low_edges >= quiet_edge && result_tvalid !== 1'b0) begin
                    fail($sformatf("result_tvalid high at core edge %0d after rst_core_n fell",
                                   core_low_edges));
                end
                if (result_tvalid === 1'b1) begin
                    if ($isunknown({result_tdata, result_tuser, result_tlast})) begin
                        fail("result message has unknown bits");
                    end
                    if (result_tlast !== 1'b1) begin
                        fail("result_tlast low with result_tvalid");
                    end
                end
                if (hold_pending && hold_falls == core_falls && rst_core_n) begin
                    if (result_tvalid !== 1'b1) begin
                        fail($sformatf("result_tvalid fell before %s was taken", describe(held)));
                    end
                    if ({result_tuser, result_tdata} !== held) begin
                        fail($sformatf("message changed from %s to %s before it was taken",
                                       describe(held), describe({result_tuser, result_tdata})));
                    end
                end

                // handshake
                if (result_tvalid === 1'b1 && result_tready === 1'b1) begin
                    message = {result_tuser, result_tdata};
                    seen_log.push_back(message);
                    seen_time.push_back($realtime);
                    if (verbose) begin
                        note($sformatf("seen %s", describe(message)));
                    end
                    tracker.observe(message);
                    if (tracker.failed) begin
                        fail(tracker.failure);
                    end
                end
            end

            hold_pending = core_started && result_tvalid === 1'b1 && result_tready !== 1'b1;
            held         = {result_tuser, result_tdata};
            hold_falls   = core_falls;

            if (core_low_edges == model_edge) begin
                tracker.core_reset();
                if (tracker.failed) begin
                    fail(tracker.failure);
                end
            end

            next_tready = !ready_low && chance(ready_percent);
        endfunction

        // ==================================================================
        // Resets
        // ==================================================================

        // The pulse itself is driven by a module process: the simulator
        // does not pass a port change made inside a class method on to
        // level-sensitive logic such as a clock gate's latch.
        static task pulse_reset(bit core, bit fabric);
            int unsigned count;
            count                = resets_done;
            reset_core_request   = core;
            reset_fabric_request = fabric;
            -> reset_request;
            while (resets_done == count) begin
                @(reset_finished);
            end
        endtask

        // Reset a given time after the fetch port takes beat number target
        static task reset_after_beat(longint unsigned target, real offset, bit core, bit fabric);
            fork
                begin
                    while (beats_accepted < target) begin
                        @(beat_taken);
                    end
                    #(offset);
                    pulse_reset(core, fabric);
                end
            join_none
        endtask

        // Set from a module process too, because test_mode reaches the
        // synchronizers' bypass cells
        static task set_test_mode(bit value);
            test_mode_request = value;
            -> mode_request;
            wait_core(4);
        endtask

        static task wait_reset(int unsigned count);
            while (resets_done < count) begin
                @(posedge clk_core);
            end
        endtask

        // ==================================================================
        // Packets
        // ==================================================================

        // Header bits that the interface leaves unnamed carry random values
        static function logic [255:0] header_word(int unsigned kind, bit hub_flag);
            logic [255:0] data;
            data      = noise();
            data[3:0] = kind[3:0];
            data[4]   = hub_flag;
            return data;
        endfunction

        // The hub flag means nothing outside a task
        static function bit spare_flag();
            return chance(50);
        endfunction

        // A beat that reads as a header, to show a framing slip
        static function logic [255:0] header_like();
            logic [255:0] data;
            data = noise();
            if (chance(50)) begin
                data[3:0]   = 4'(PACKET_READ);
                data[39:32] = ADDRESS_EPOCH;
            end else begin
                data[3:0] = 4'(PACKET_FLUSH);
            end
            return data;
        endfunction

        static function packet_t list_beats(id_list_t ids, int unsigned length);
            packet_t      beats;
            logic [255:0] data;
            int unsigned  index;
            for (int unsigned beat = 0; beat < beats_of(length); beat++) begin
                data = noise();
                for (int unsigned w = 0; w < 8; w++) begin
                    index = 8 * beat + w;
                    if (index < length && index < ids.size()) begin
                        data[32*w +: 32] = ids[index];
                    end
                end
                beats.push_back({data, 1'b0});
            end
            return beats;
        endfunction

        static function packet_t close_packet(packet_t packet);
            beat_t beat;
            beat      = packet.pop_back();
            beat.last = 1'b1;
            packet.push_back(beat);
            return packet;
        endfunction

        static function packet_t task_packet(bit probe, logic [31:0] u, logic [31:0] v,
                                             logic [15:0] length_a, logic [15:0] length_b,
                                             id_list_t list_a, id_list_t list_b);
            packet_t      packet;
            logic [255:0] data;
            data          = header_word(PACKET_TASK, probe);
            data[63:32]   = u;
            data[95:64]   = v;
            data[111:96]  = length_a;
            data[143:128] = length_b;
            packet.push_back({data, 1'b0});
            if (!probe) begin
                packet = {packet, list_beats(list_a, int'(length_a))};
            end
            packet = {packet, list_beats(list_b, int'(length_b))};
            return close_packet(packet);
        endfunction

        static function packet_t merge_packet(id_list_t list_a, id_list_t list_b);
            return task_packet(1'b0, $urandom(), $urandom(), 16'(list_a.size()), 16'(list_b.size()),
                               list_a, list_b);
        endfunction

        // list a's length field means nothing to a probe task
        static function packet_t probe_packet(logic [31:0] hub, id_list_t list_b);
            id_list_t none;
            logic [15:0] length_a;
            length_a = 16'($urandom());
            return task_packet(1'b1, hub, $urandom(), length_a, 16'(list_b.size()), none, list_b);
        endfunction

        static function packet_t fill_packet(int unsigned slot, bitmap_t bitmap);
            packet_t      packet;
            logic [255:0] data;
            data        = header_word(PACKET_FILL, spare_flag());
            data[33:32] = slot[1:0];
            packet.push_back({data, 1'b0});
            for (int k = 0; k < 256; k++) begin
                packet.push_back({bitmap.words[k], k == 255});
            end
            return packet;
        endfunction

        static function packet_t write_packet(logic [7:0] address, logic [31:0] value);
            packet_t      packet;
            logic [255:0] data;
            data        = header_word(PACKET_WRITE, spare_flag());
            data[39:32] = address;
            data[95:64] = value;
            packet.push_back({data, 1'b1});
            return packet;
        endfunction

        static function packet_t read_packet(logic [7:0] address);
            packet_t      packet;
            logic [255:0] data;
            data        = header_word(PACKET_READ, spare_flag());
            data[39:32] = address;
            packet.push_back({data, 1'b1});
            return packet;
        endfunction

        static function packet_t flush_packet();
            packet_t packet;
            packet.push_back({header_word(PACKET_FLUSH, spare_flag()), 1'b1});
            return packet;
        endfunction

        // One to 48 flushes whose header bits come from epoch_seed alone
        static function packet_t flush_burst();
            packet_t      packet;
            logic [255:0] data;
            int           count;
            count = $dist_uniform(epoch_seed, 1, 48);
            for (int k = 0; k < count; k++) begin
                for (int w = 0; w < 8; w++) begin
                    data[32*w +: 32] = $random(epoch_seed);
                end
                data[3:0] = 4'(PACKET_FLUSH);
                packet.push_back({data, 1'b1});
            end
            return packet;
        endfunction

        static function packet_t unknown_packet(int unsigned kind, int unsigned beats);
            packet_t packet;
            packet.push_back({header_word(kind, spare_flag()), beats == 1});
            for (int unsigned k = 1; k < beats; k++) begin
                packet.push_back({header_like(), k == beats - 1});
            end
            return packet;
        endfunction

        // change < 0: fetch_tlast comes that many beats early; change > 0: that
        // many extra beats follow the expected end
        static function packet_t reshape(packet_t packet, int change);
            beat_t beat;
            if (change < 0) begin
                for (int k = 0; k < -change && packet.size() > 1; k++) begin
                    void'(packet.pop_back());
                end
                packet = close_packet(packet);
            end else if (change > 0) begin
                beat      = packet.pop_back();
                beat.last = 1'b0;
                packet.push_back(beat);
                for (int k = 0; k < change; k++) begin
                    packet.push_back({header_like(), k == change - 1});
                end
            end
            return packet;
        endfunction

        // First beats of a packet, with no fetch_tlast
        static function packet_t head_of(packet_t packet, int unsigned beats);
            packet_t part;
            for (int unsigned k = 0; k < beats && k < packet.size(); k++) begin
                part.push_back({packet[k].data, 1'b0});
            end
            return part;
        endfunction

        static task send(packet_t packet);
            foreach (packet[k]) begin
                send_queue.push_back(packet[k]);
            end
        endtask

        // ==================================================================
        // Lists and bitmaps
        // ==================================================================

        static function id_list_t sorted_ids(int unsigned count, logic [31:0] start,
                                             int unsigned mean_gap);
            id_list_t    ids;
            logic [31:0] id;
            id = start;
            for (int unsigned k = 0; k < count; k++) begin
                id = id + 32'(pick(1, 2 * mean_gap - 1));
                ids.push_back(id);
            end
            return ids;
        endfunction

        // Random subset in order
        static function id_list_t subset(id_list_t pool, int unsigned count);
            id_list_t    ids;
            int unsigned left;
            left = count;
            foreach (pool[k]) begin
                if (left > 0 && $urandom_range(pool.size() - k - 1) < left) begin
                    ids.push_back(pool[k]);
                    left--;
                end
            end
            return ids;
        endfunction

        static function id_list_t id_pool(int unsigned count);
            return sorted_ids(count, 32'(pick(0, 32'h7000_0000)), pick(1, 3));
        endfunction

        // Probe list over the range window, with a share of IDs outside it
        static function id_list_t probe_ids(int unsigned count, logic [31:0] base,
                                            int unsigned outside_percent);
            id_list_t    none;
            logic [31:0] low;
            int unsigned span;
            int unsigned gap;
            if (count == 0) begin
                return none;
            end
            span = 65536;
            low  = base;
            if (outside_percent > 0) begin
                span = 65536 + 65536 * outside_percent / 50;
                low  = base - 32'(65536 * outside_percent / 100);
            end
            gap = span / (2 * count);
            if (gap < 1) begin
                gap = 1;
            end
            return sorted_ids(count, low - 1 + 32'($urandom_range(gap)), gap);
        endfunction

        // density: 0 about 6%, 1 about 25%, 2 about 50%, 3 about 75%
        static function bitmap_t random_bitmap(int unsigned density);
            bitmap_t      bitmap;
            logic [255:0] value;
            bitmap = new();
            for (int k = 0; k < 256; k++) begin
                case (density)
                    0:       value = noise() & noise() & noise() & noise();
                    1:       value = noise() & noise();
                    2:       value = noise();
                    default: value = noise() | noise();
                endcase
                bitmap.words[k] = value;
            end
            return bitmap;
        endfunction

        static function int unsigned direct_probe(bitmap_t bitmap, logic [31:0] base, id_list_t ids);
            int unsigned count;
            logic [31:0] index;
            count = 0;
            foreach (ids[k]) begin
                index = ids[k] - base;
                if (index < 65536 && bitmap.hit(index[15:0])) begin
                    count++;
                end
            end
            return count;
        endfunction

        static function int unsigned direct_merge(id_list_t list_a, id_list_t list_b);
            bit          members [logic [31:0]];
            int unsigned count;
            count = 0;
            foreach (list_a[k]) begin
                members[list_a[k]] = 1'b1;
            end
            foreach (list_b[k]) begin
                if (members.exists(list_b[k])) begin
                    count++;
                end
            end
            return count;
        endfunction

        // ==================================================================
        // Sequencing
        // ==================================================================

        static function bit section(string name);
            if (only_section != "" && only_section != name) begin
                return 1'b0;
            end
            current_section = name;
            note("start");
            return 1'b1;
        endfunction

        static task wait_core(int unsigned cycles);
            repeat (cycles) @(posedge clk_core);
        endtask

        static task wait_sent();
            while (send_queue.size() > 0 || presenting) begin
                @(posedge clk_fab);
            end
        endtask

        // Ends with a read whose answer shows that the engine has read every
        // beat before it, so that no later fabric reset can drop a beat that
        // the models were given.
        static task drain(string what, int unsigned limit = 40000);
            int unsigned cycles;
            send(read_packet(ADDRESS_EPOCH));
            wait_sent();
            tracker.settle();
            if (tracker.failed) begin
                fail(tracker.failure);
            end
            cycles = 0;
            while (!tracker.complete()) begin
                @(posedge clk_core);
                cycles++;
                if (cycles > limit) begin
                    fail($sformatf("%s: messages missing after %0d core cycles: %s", what, limit,
                                   tracker.waiting_for()));
                end
            end
            // a late extra message fails in the result port process
            wait_core(40);
        endtask

        // Totals seen since mark, checked against values worked out here
        static function int total_after(int unsigned mark, int unsigned which);
            int unsigned found;
            found = 0;
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_TOTAL) begin
                    if (found == which) begin
                        return k;
                    end
                    found++;
                end
            end
            return -1;
        endfunction

        static function void expect_total(int unsigned mark, int unsigned which, int unsigned sum,
                                          bit error, string what);
            int index;
            index = total_after(mark, which);
            if (index < 0) begin
                fail($sformatf("%s: no total", what));
            end else if (seen_log[index].data[47:0] != 48'(sum) || seen_log[index].data[63] != error) begin
                fail($sformatf("%s: expected sum %0d error %0d, seen %s", what, sum, error,
                               describe(seen_log[index])));
            end
        endfunction

        static function void expect_read(int unsigned mark, logic [7:0] address, logic [31:0] value,
                                         string what);
            for (int k = seen_log.size() - 1; k >= int'(mark); k--) begin
                if (seen_log[k].kind == KIND_READ && seen_log[k].data[39:32] == address) begin
                    if (seen_log[k].data[31:0] != value) begin
                        fail($sformatf("%s: expected 0x%08h, seen %s", what, value, describe(seen_log[k])));
                    end
                    return;
                end
            end
            fail($sformatf("%s: no read-back of address 0x%02h", what, address));
        endfunction

        static function int unsigned even_reads(int unsigned mark, logic [7:0] address);
            int unsigned count;
            count = 0;
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_READ && seen_log[k].data[39:32] == address
                    && seen_log[k].data[0] == 1'b0) begin
                    count++;
                end
            end
            return count;
        endfunction

        // Error reports seen since mark, in order, against the codes given
        static function void expect_reports(int unsigned mark, int unsigned codes [$],
                                            int unsigned packet_type, string what);
            int unsigned found;
            found = 0;
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_ERROR) begin
                    if (found >= codes.size()) begin
                        fail($sformatf("%s: report %0d not expected, seen %s", what, found,
                                       describe(seen_log[k])));
                    end else if (seen_log[k].data[3:0] != 4'(codes[found])
                                 || seen_log[k].data[7:4] != 4'(packet_type)) begin
                        fail($sformatf("%s: report %0d expected code %0d type %0d, seen %s", what, found,
                                       codes[found], packet_type, describe(seen_log[k])));
                    end
                    found++;
                end
            end
            if (found != codes.size()) begin
                fail($sformatf("%s: %0d reports seen, %0d expected", what, found, codes.size()));
            end
        endfunction

        static function int report_after(int unsigned mark, int unsigned which);
            int unsigned found;
            found = 0;
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_ERROR) begin
                    if (found == which) begin
                        return k;
                    end
                    found++;
                end
            end
            return -1;
        endfunction

        static function int total_of_epoch(int unsigned mark, logic [7:0] epoch);
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_TOTAL && seen_log[k].data[55:48] == epoch) begin
                    return k;
                end
            end
            return -1;
        endfunction

        // Error reports seen since mark, in order, against the codes, packet
        // types and epochs given
        static function void expect_epoch_reports(int unsigned mark, int unsigned codes [$],
                                                  int unsigned types [$], logic [7:0] epochs [$],
                                                  string what);
            int unsigned found;
            found = 0;
            for (int k = mark; k < seen_log.size(); k++) begin
                if (seen_log[k].kind == KIND_ERROR) begin
                    if (found >= codes.size()) begin
                        fail($sformatf("%s: report %0d not expected, seen %s", what, found,
                                       describe(seen_log[k])));
                    end else if (seen_log[k].data[3:0] != 4'(codes[found])
                                 || seen_log[k].data[7:4] != 4'(types[found])
                                 || seen_log[k].data[15:8] != epochs[found]) begin
                        fail($sformatf("%s: report %0d expected code %0d type %0d epoch %0d, seen %s", what,
                                       found, codes[found], types[found], epochs[found],
                                       describe(seen_log[k])));
                    end
                    found++;
                end
            end
            if (found != codes.size()) begin
                fail($sformatf("%s: %0d reports seen, %0d expected", what, found, codes.size()));
            end
        endfunction

        // ==================================================================
        // Slots
        // ==================================================================

        static task load_slot(int unsigned slot, logic [31:0] hub, bitmap_t bitmap);
            send(write_packet(ADDRESS_SLOT_HUB0 + 8'(slot), hub));
            send(fill_packet(slot, bitmap));
            slot_hub_value[slot] = hub;
            slot_image[slot]     = bitmap;
        endtask

        static task set_range_base(logic [31:0] base);
            send(write_packet(ADDRESS_RANGE_BASE, base));
            range_base_value = base;
        endtask

        // ==================================================================
        // Random traffic
        // ==================================================================

        // mix: 0 tasks only, 1 tasks and configuration, 2 everything including
        // framing errors and fills
        static function packet_t random_packet(int unsigned mix, int unsigned longest);
            id_list_t    pool;
            id_list_t    list_a;
            id_list_t    list_b;
            int unsigned length_a;
            int unsigned length_b;
            int unsigned slot;
            int unsigned roll;
            packet_t     packet;
            roll = $urandom_range(99);
            if (mix == 0) begin
                roll = roll % 70;
            end
            if (roll < 35) begin
                length_a = chance(10) ? pick(0, 2) : pick(0, longest);
                length_b = chance(10) ? pick(0, 2) : pick(0, longest);
                pool     = id_pool(length_a + length_b);
                packet   = merge_packet(subset(pool, length_a), subset(pool, length_b));
            end else if (roll < 65) begin
                slot     = $urandom_range(3);
                length_b = chance(10) ? pick(0, 2) : pick(1, longest);
                packet   = probe_packet(chance(90) ? slot_hub_value[slot] : $urandom(),
                                        probe_ids(length_b, range_base_value, chance(30) ? 10 : 0));
            end else if (roll < 70) begin
                packet = flush_packet();
            end else if (roll < 78) begin
                packet = read_packet(chance(80) ? 8'(pick(0, 9)) : 8'($urandom()));
                if ($dist_uniform(map_seed, 0, 99) < 20) begin
                    packet[0].data[39:32] = ADDRESS_REVISION;
                end
            end else if (roll < 82) begin
                packet = write_packet(ADDRESS_THRESHOLD, chance(70) ? 32'd512 : 32'(pick(0, 600)));
            end else if (roll < 85) begin
                slot   = $urandom_range(3);
                packet = write_packet(ADDRESS_SLOT_HUB0 + 8'(slot), slot_hub_value[$urandom_range(3)]);
            end else if (roll < 88) begin
                packet = write_packet(8'($urandom()), $urandom());
                if ($dist_uniform(map_seed, 0, 99) < 50) begin
                    packet[0].data[39:32] = 8'($dist_uniform(map_seed, 8, 11));
                end
            end else if (roll < 91 && mix == 2) begin
                slot   = $urandom_range(3);
                packet = fill_packet(slot, random_bitmap($urandom_range(3)));
            end else if (roll < 94 && mix == 2) begin
                packet = unknown_packet(chance(50) ? 0 : pick(6, 15), pick(1, 4));
            end else if (mix == 2) begin
                length_a = pick(0, 40);
                length_b = pick(0, 40);
                pool     = id_pool(length_a + length_b);
                packet   = merge_packet(subset(pool, length_a), subset(pool, length_b));
                packet   = reshape(packet, chance(50) ? -int'(pick(1, 3)) : int'(pick(1, 3)));
            end else begin
                packet = read_packet(ADDRESS_SLOT_VALID);
            end
            return packet;
        endfunction

        static task configure_slots(int unsigned density);
            set_range_base(32'h0010_0000);
            for (int s = 0; s < 4; s++) begin
                load_slot(s, 32'h0000_1000 * (s + 1) + 32'(pick(0, 255)), random_bitmap(density));
            end
        endtask

        // Read back every register and close the epoch
        static task send_sync_reads();
            send(read_packet(ADDRESS_THRESHOLD));
            send(read_packet(ADDRESS_RANGE_BASE));
            for (int s = 0; s < 4; s++) begin
                send(read_packet(ADDRESS_SLOT_HUB0 + 8'(s)));
            end
            send(read_packet(ADDRESS_SLOT_VALID));
            send(read_packet(ADDRESS_EPOCH));
            send(flush_packet());
        endtask

        // ==================================================================
        // Test: sustained workload
        // ==================================================================

        static task test_workload();
            longint unsigned start_edge;
            longint unsigned stop_edge;
            longint unsigned start_beats;
            int unsigned     tasks;
            int unsigned     beats;
            int unsigned     slot;
            id_list_t        pool;
            packet_t         packet;
            int unsigned     length_a;
            int unsigned     length_b;

            if (section("workload setup")) begin
                configure_slots(1);
                drain("workload setup");
            end

            if (section("workload")) begin
                start_edge  = core_edges;
                start_beats = beats_accepted;
                tasks       = 0;
                beats       = 0;
                while (beats < 2600) begin
                    if (chance(60)) begin
                        length_a = pick(8, 160);
                        length_b = pick(8, 160);
                        pool     = id_pool(length_a + length_b);
                        packet   = merge_packet(subset(pool, length_a), subset(pool, length_b));
                    end else begin
                        slot   = $urandom_range(3);
                        packet = probe_packet(slot_hub_value[slot],
                                              probe_ids(pick(16, 128), range_base_value, 5));
                    end
                    send(packet);
                    beats += packet.size();
                    tasks++;
                    if (tasks % 12 == 0) begin
                        send(flush_packet());
                    end
                    if (tasks % 40 == 0) begin
                        send(read_packet(ADDRESS_EPOCH));
                    end
                end
                send(flush_packet());
                drain("workload");
                stop_edge = core_edges;
                note($sformatf("%0d tasks, %0d beats in %0d core cycles, fetch port stalled %0d fabric edges",
                               tasks, beats_accepted - start_beats, stop_edge - start_edge,
                               stalled_edges));
                $display("FIGURE cycles %0d", stop_edge - start_edge);
            end
        endtask

        // ==================================================================
        // Probe round trip
        // ==================================================================

        // A probe task of one ID, timed from the total of a filler epoch to
        // the total of its own. The flush after the filler waits for that
        // total, so the task's beats are queued by then and everything after
        // it runs on clk_core alone. Three tasks a trial step the dispatcher's
        // lane by three, so four trials in a row take all four lanes.
        static task round_trip_trial(logic [31:0] hub, logic [31:0] id, output int unsigned cycles);
            id_list_t    pool;
            id_list_t    single;
            int unsigned mark;
            mark = seen_log.size();
            pool = id_pool(512);
            send(merge_packet(subset(pool, 256), subset(pool, 256)));
            pool = id_pool(2);
            send(merge_packet(subset(pool, 1), subset(pool, 1)));
            send(flush_packet());
            send(flush_packet());
            single = '{id};
            send(probe_packet(hub, single));
            send(flush_packet());
            drain("round trip trial");
            cycles = int'((seen_time[total_after(mark, 2)] - seen_time[total_after(mark, 0)]) / core_period);
        endtask

        // An ID inside the window adds a request and its answer to the task.
        // A lane handles either kind of ID in one cycle, launches the request
        // at the next edge, and acts on the answer one cycle after its result
        // register captures it, so the hit takes the round trip plus one
        // cycle more than the miss on the same lane.
        static task measure_round_trip();
            int unsigned hit_cycles [16];
            int unsigned miss_cycles [4];
            int          round_trip;
            int          worst;
            int          monitored;
            string       line;

            sie_lane_monitor_pkg::clear_round_trips();
            for (int trial = 0; trial < 16; trial++) begin
                round_trip_trial(slot_hub_value[trial / 4], range_base_value + 32'($urandom_range(65535)),
                                 hit_cycles[trial]);
            end
            for (int trial = 0; trial < 4; trial++) begin
                round_trip_trial(slot_hub_value[0], range_base_value - 32'd1, miss_cycles[trial]);
            end

            worst = 0;
            for (int slot = 0; slot < 4; slot++) begin
                line = "";
                for (int lane = 0; lane < 4; lane++) begin
                    round_trip = int'(hit_cycles[4 * slot + lane]) - int'(miss_cycles[lane]) - 1;
                    line       = $sformatf("%s %0d", line, round_trip);
                    if (round_trip > worst) begin
                        worst = round_trip;
                    end
                end
                note($sformatf("slot %0d: round trip on the four lanes in dispatch order:%s", slot, line));
            end

            // Monitors on the lanes' pins, where a run binds them, time the
            // same probes directly
            if (sie_lane_monitor_pkg::lanes_bound > 0) begin
                monitored = 0;
                for (int lane = 0; lane < sie_lane_monitor_pkg::LANES; lane++) begin
                    for (int slot = 0; slot < sie_lane_monitor_pkg::SLOTS; slot++) begin
                        if (sie_lane_monitor_pkg::round_trip_count[lane][slot] != 1) begin
                            fail($sformatf("%s timed %0d probes of slot %0d, expected 1",
                                           sie_lane_monitor_pkg::lane_name[lane],
                                           sie_lane_monitor_pkg::round_trip_count[lane][slot], slot));
                        end
                        if (sie_lane_monitor_pkg::round_trip_worst[lane][slot] > monitored) begin
                            monitored = sie_lane_monitor_pkg::round_trip_worst[lane][slot];
                        end
                    end
                end
                note($sformatf("lane monitors: worst round trip %0d", monitored));
                if (monitored != worst) begin
                    fail($sformatf("round trip %0d from the engine's ports, %0d at the lanes' pins", worst,
                                   monitored));
                end
            end
            $display("FIGURE probe_round_trip_cycles %0d", worst);
        endtask

        // ==================================================================
        // Test: list lengths, split edges, shared hub, epochs
        // ==================================================================

        static task test_lists();
            int unsigned     lengths [6] = '{0, 1, 8, 9, 512, 513};
            id_list_t        pool;
            id_list_t        list_a;
            id_list_t        list_b;
            id_list_t        chunk_a;
            id_list_t        chunk_b;
            id_list_t        neighbors;
            int unsigned     mark;
            int unsigned     expected_sum;
            int unsigned     which;
            int unsigned     other;
            logic [31:0]     bounds [3];
            longint unsigned first_beat;
            longint unsigned last_beat;
            realtime         start_time;
            int              index;
            int              last_index;
            int unsigned     cycles;

            configure_slots(1);
            drain("list setup");

            // One probe at a time, so none meets another
            if (section("round trip")) begin
                measure_round_trip();
            end

            // R1: each list length on its own, one epoch per task
            if (section("list lengths")) begin
                mark  = seen_log.size();
                which = 0;
                foreach (lengths[k]) begin
                    for (int side = 0; side < 3; side++) begin
                        other = pick(0, 40);
                        if (side == 0) begin
                            pool   = id_pool(lengths[k] + other);
                            list_a = subset(pool, lengths[k]);
                            list_b = subset(pool, other);
                            expected_sum = direct_merge(list_a, list_b);
                            send(merge_packet(list_a, list_b));
                        end else if (side == 1) begin
                            pool   = id_pool(lengths[k] + other);
                            list_a = subset(pool, other);
                            list_b = subset(pool, lengths[k]);
                            expected_sum = direct_merge(list_a, list_b);
                            send(merge_packet(list_a, list_b));
                        end else begin
                            list_b = probe_ids(lengths[k], range_base_value, 0);
                            expected_sum = direct_probe(slot_image[1], range_base_value, list_b);
                            send(probe_packet(slot_hub_value[1], list_b));
                        end
                        send(flush_packet());
                        lengths_expect[which] = lengths[k] > 512 ? 0 : expected_sum;
                        lengths_error[which]  = lengths[k] > 512;
                        which++;
                    end
                end
                pool   = id_pool(1024);
                list_a = subset(pool, 512);
                list_b = subset(pool, 512);
                send(merge_packet(list_a, list_b));
                send(flush_packet());
                lengths_expect[which] = direct_merge(list_a, list_b);
                lengths_error[which]  = 1'b0;
                which++;
                drain("list lengths");
                for (int k = 0; k < which; k++) begin
                    expect_total(mark, k, lengths_expect[k], lengths_error[k],
                                 $sformatf("list length case %0d", k));
                end
            end

            // Threshold below the list limit; a probe task's list a length is
            // not checked
            if (section("threshold")) begin
                send(write_packet(ADDRESS_THRESHOLD, 32'd9));
                for (int k = 0; k < 6; k++) begin
                    pool   = id_pool(24);
                    list_a = subset(pool, (k == 1) ? 10 : 9);
                    list_b = subset(pool, (k == 2) ? 10 : pick(0, 9));
                    if (k < 3) begin
                        send(merge_packet(list_a, list_b));
                    end else begin
                        send(probe_packet(slot_hub_value[0],
                                          probe_ids((k == 4) ? 10 : 9, range_base_value, 0)));
                    end
                    send(flush_packet());
                end
                send(write_packet(ADDRESS_THRESHOLD, 32'd0));
                pool   = id_pool(2);
                send(merge_packet(subset(pool, 1), subset(pool, 1)));
                send(flush_packet());
                list_a.delete();
                list_b.delete();
                send(merge_packet(list_a, list_b));
                send(probe_packet(slot_hub_value[0], list_b));
                send(flush_packet());
                send(write_packet(ADDRESS_THRESHOLD, 32'd512));
                drain("threshold");
            end

            // R1: hub-to-hub edge split into probe tasks of at most 512 IDs, and a
            // long merge split by ID range, each in one epoch
            if (section("split edge")) begin
                mark      = seen_log.size();
                neighbors = probe_ids(1300, range_base_value, 0);
                for (int start = 0; start < neighbors.size(); start += 512) begin
                    list_b.delete();
                    for (int k = start; k < start + 512 && k < neighbors.size(); k++) begin
                        list_b.push_back(neighbors[k]);
                    end
                    send(probe_packet(slot_hub_value[2], list_b));
                end
                send(flush_packet());
                pool   = id_pool(1800);
                list_a = subset(pool, 1100);
                list_b = subset(pool, 900);
                bounds[0] = 32'd0;
                bounds[1] = list_a[list_a.size() / 3];
                bounds[2] = list_a[2 * list_a.size() / 3];
                for (int part = 0; part < 3; part++) begin
                    chunk_a.delete();
                    chunk_b.delete();
                    foreach (list_a[k]) begin
                        if (list_a[k] >= bounds[part] && (part == 2 || list_a[k] < bounds[part + 1])) begin
                            chunk_a.push_back(list_a[k]);
                        end
                    end
                    foreach (list_b[k]) begin
                        if (list_b[k] >= bounds[part] && (part == 2 || list_b[k] < bounds[part + 1])) begin
                            chunk_b.push_back(list_b[k]);
                        end
                    end
                    if (chunk_a.size() > 512 || chunk_b.size() > 512) begin
                        fail("split merge: a chunk is longer than 512");
                    end
                    send(merge_packet(chunk_a, chunk_b));
                end
                send(flush_packet());
                drain("split edge");
                expect_total(mark, 0, direct_probe(slot_image[2], range_base_value, neighbors), 1'b0,
                             "split hub-to-hub edge");
                expect_total(mark, 1, direct_merge(list_a, list_b), 1'b0, "split merge");
            end

            // R9: all four lanes on one hub; one answer a cycle in all
            if (section("shared hub")) begin
                mark         = seen_log.size();
                expected_sum = 0;
                first_beat   = beats_accepted + 1;
                for (int k = 0; k < 8; k++) begin
                    list_b = probe_ids(64, range_base_value, 0);
                    expected_sum += direct_probe(slot_image[3], range_base_value, list_b);
                    send(probe_packet(slot_hub_value[3], list_b));
                end
                send(flush_packet());
                while (beats_accepted < first_beat) begin
                    @(beat_taken);
                end
                start_time = last_accept_time;
                drain("shared hub");
                expect_total(mark, 0, expected_sum, 1'b0, "four lanes on one hub");
                index  = total_after(mark, 0);
                cycles = int'((seen_time[index] - start_time) / core_period);
                $display("FIGURE shared_hub_cycles %0d", cycles);
                if (cycles > 512 + 160) begin
                    fail($sformatf("512 probes of one hub took %0d core cycles", cycles));
                end
            end

            // Round-robin keeps three equal tasks on one slot level with each
            // other, so the first ends only about the stagger of their starts
            // (110 cycles) before the last. A grant order that skips a lane
            // while others wait leaves one a task length or more behind, so
            // three quarters of a task length fails. The first task closes an
            // epoch of its own.
            if (section("slot sharing")) begin
                for (int slot = 0; slot < 4; slot++) begin
                    mark = seen_log.size();
                    for (int k = 0; k < 3; k++) begin
                        send(probe_packet(slot_hub_value[slot], probe_ids(256, range_base_value, 0)));
                        if (k != 1) begin
                            send(flush_packet());
                        end
                    end
                    drain($sformatf("slot sharing, slot %0d", slot));
                    index      = total_after(mark, 0);
                    last_index = total_after(mark, 1);
                    cycles     = int'((seen_time[last_index] - seen_time[index]) / core_period);
                    note($sformatf("slot %0d: first of three shared tasks ended %0d cycles before the last",
                                   slot, cycles));
                    if (cycles > 192) begin
                        fail($sformatf("slot %0d: first of three tasks of 256 probes ended %0d cycles early",
                                       slot, cycles));
                    end
                end
            end

            // Every lane runs a long probe task and takes a second task, which
            // waits in the lane: merges with 512 IDs in list a, then probes.
            // When the lane takes a waiting task's range base can't be seen
            // from here. The base pin holds while a task waits, because the
            // stage register in front of the lane loads only for a free half,
            // and the waiting task has started before the running task's count
            // frees one. Only the lane's own bench can move that pin then.
            if (section("waiting tasks")) begin
                mark = seen_log.size();
                for (int round = 0; round < 2; round++) begin
                    expected_sum = 0;
                    for (int k = 0; k < 4; k++) begin
                        list_b = probe_ids(512, range_base_value, 0);
                        expected_sum += direct_probe(slot_image[k], range_base_value, list_b);
                        send(probe_packet(slot_hub_value[k], list_b));
                    end
                    for (int k = 0; k < 4; k++) begin
                        if (round == 0) begin
                            pool   = id_pool(560);
                            list_a = subset(pool, 512);
                            list_b = subset(pool, pick(1, 40));
                            expected_sum += direct_merge(list_a, list_b);
                            send(merge_packet(list_a, list_b));
                        end else begin
                            list_b = probe_ids(64, range_base_value, 0);
                            expected_sum += direct_probe(slot_image[3 - k], range_base_value, list_b);
                            send(probe_packet(slot_hub_value[3 - k], list_b));
                        end
                    end
                    send(flush_packet());
                    lengths_expect[round] = expected_sum;
                    drain($sformatf("waiting tasks, round %0d", round));
                end
                expect_total(mark, 0, lengths_expect[0], 1'b0, "merges waiting behind probe tasks");
                expect_total(mark, 1, lengths_expect[1], 1'b0, "probes waiting behind probe tasks");
            end

            // Four long probe tasks on four slots take a lane each, so the last
            // ends about one task length (512 cycles) after its last beat. A
            // task that had to wait for another's lane would end some 250
            // cycles later, so more than 640 cycles fails.
            if (section("lanes side by side")) begin
                mark         = seen_log.size();
                last_beat    = beats_accepted;
                expected_sum = 0;
                for (int k = 0; k < 4; k++) begin
                    list_b = probe_ids(512, range_base_value, 0);
                    expected_sum += direct_probe(slot_image[k], range_base_value, list_b);
                    send(probe_packet(slot_hub_value[k], list_b));
                    last_beat += beats_of(512) + 1;
                end
                send(flush_packet());
                while (beats_accepted < last_beat) begin
                    @(beat_taken);
                end
                start_time = last_accept_time;
                drain("lanes side by side");
                expect_total(mark, 0, expected_sum, 1'b0, "four lanes side by side");
                index  = total_after(mark, 0);
                cycles = int'((seen_time[index] - start_time) / core_period);
                note($sformatf("last of four parallel tasks of 512 probes ended %0d cycles after its last beat",
                               cycles));
                if (cycles > 640) begin
                    fail($sformatf("four tasks of 512 probes on four slots took %0d cycles, so one waited",
                                   cycles));
                end
            end

            // More tasks than lane halves: the ninth waits for a free half
            if (section("lanes full")) begin
                mark         = seen_log.size();
                expected_sum = 0;
                for (int k = 0; k < 16; k++) begin
                    list_b = probe_ids(64, range_base_value, 0);
                    expected_sum += direct_probe(slot_image[k % 2], range_base_value, list_b);
                    send(probe_packet(slot_hub_value[k % 2], list_b));
                end
                pool   = id_pool(200);
                list_a = subset(pool, 100);
                list_b = subset(pool, 100);
                expected_sum += direct_merge(list_a, list_b);
                send(merge_packet(list_a, list_b));
                send(flush_packet());
                drain("lanes full");
                expect_total(mark, 0, expected_sum, 1'b0, "more tasks than lane halves");
            end

            // R10: back-to-back flushes with tasks of both epochs in lanes.
            // Eight tasks fill both halves of every lane, so one lane holds
            // tasks of two epochs.
            if (section("back-to-back flushes")) begin
                mark = seen_log.size();
                for (int epoch = 0; epoch < 2; epoch++) begin
                    lengths_expect[epoch] = 0;
                    for (int k = 0; k < 4; k++) begin
                        pool   = id_pool(epoch == 0 ? 512 : 16);
                        list_a = subset(pool, epoch == 0 ? 256 : 8);
                        list_b = subset(pool, epoch == 0 ? 256 : 8);
                        lengths_expect[epoch] += direct_merge(list_a, list_b);
                        send(merge_packet(list_a, list_b));
                    end
                    send(flush_packet());
                end
                send(flush_packet());
                neighbors = probe_ids(512, range_base_value, 0);
                lengths_expect[2] = direct_probe(slot_image[0], range_base_value, neighbors);
                send(probe_packet(slot_hub_value[0], neighbors));
                send(flush_packet());
                pool   = id_pool(600);
                list_a = subset(pool, 513);
                list_b = subset(pool, 8);
                send(merge_packet(list_a, list_b));
                send(flush_packet());
                send(flush_packet());
                drain("back-to-back flushes");
                expect_total(mark, 0, lengths_expect[0], 1'b0, "long tasks before two flushes");
                expect_total(mark, 1, lengths_expect[1], 1'b0, "short tasks of the next epoch");
                expect_total(mark, 2, 0, 1'b0, "empty epoch");
                expect_total(mark, 3, lengths_expect[2], 1'b0, "long probe");
                expect_total(mark, 4, 0, 1'b1, "epoch with an overlong list");
                expect_total(mark, 5, 0, 1'b0, "empty epoch after an error");
            end

            // Epoch numbers wrap at 256
            if (section("epoch wrap")) begin
                for (int k = 0; k < 260; k++) begin
                    if (k % 64 == 5) begin
                        pool = id_pool(20);
                        send(merge_packet(subset(pool, 10), subset(pool, 10)));
                    end
                    send(flush_packet());
                end
                send(read_packet(ADDRESS_EPOCH));
                drain("epoch wrap");
            end
        endtask

        // ==================================================================
        // Test: registers, range base and slot table
        // ==================================================================

        static task test_config();
            int unsigned  mark;
            id_list_t     list_b;
            id_list_t     long_list;
            bitmap_t      first_image;
            bitmap_t      second_image;
            logic [31:0]  hub_a;
            logic [31:0]  hub_b;
            logic [31:0]  thresholds [8] = '{32'd0, 32'd1, 32'd511, 32'd512, 32'd513, 32'd1023,
                                             32'h0001_0005, 32'hFFFF_FFFF};
            logic [7:0]   unknown_addresses [7] = '{8'h02, 8'h03, 8'h0B, 8'h0C, 8'h10, 8'h80, 8'hFF};
            logic [7:0]   write_addresses [4] = '{ADDRESS_SLOT_VALID, ADDRESS_EPOCH, ADDRESS_REVISION, 8'h0B};
            int unsigned  count_first;
            id_list_t     pool;
            int unsigned  codes [$];
            int unsigned  code;
            longint unsigned write_beat;
            realtime      write_time;
            int           index;

            if (section("reset values")) begin
                for (int address = 0; address < 16; address++) begin
                    send(read_packet(8'(address)));
                end
                foreach (unknown_addresses[k]) begin
                    send(read_packet(unknown_addresses[k]));
                end
                drain("reset values");
            end

            if (section("register writes")) begin
                mark = seen_log.size();
                foreach (thresholds[k]) begin
                    send(write_packet(ADDRESS_THRESHOLD, thresholds[k]));
                    send(read_packet(ADDRESS_THRESHOLD));
                end
                send(write_packet(ADDRESS_RANGE_BASE, 32'hA5C3_0F01));
                send(read_packet(ADDRESS_RANGE_BASE));
                for (int s = 0; s < 4; s++) begin
                    send(write_packet(ADDRESS_SLOT_HUB0 + 8'(s), $urandom()));
                    send(read_packet(ADDRESS_SLOT_HUB0 + 8'(s)));
                end
                send(write_packet(ADDRESS_SLOT_VALID, 32'h0000_000F));
                send(write_packet(ADDRESS_EPOCH, 32'h0000_0055));
                send(read_packet(ADDRESS_SLOT_VALID));
                send(read_packet(ADDRESS_EPOCH));
                foreach (unknown_addresses[k]) begin
                    send(write_packet(unknown_addresses[k], $urandom()));
                    send(read_packet(unknown_addresses[k]));
                end
                send(write_packet(ADDRESS_THRESHOLD, 32'd512));
                drain("register writes");
                expect_read(mark, ADDRESS_RANGE_BASE, 32'hA5C3_0F01, "range base read-back");
            end

            // R2: a range base write under a filled bitmap
            if (section("range base rewrite")) begin
                mark        = seen_log.size();
                first_image = random_bitmap(2);
                set_range_base(32'h0002_0000);
                load_slot(0, 32'd777, first_image);
                list_b      = probe_ids(40, range_base_value, 0);
                count_first = direct_probe(first_image, range_base_value, list_b);
                send(probe_packet(32'd777, list_b));
                send(flush_packet());
                set_range_base(32'h0002_0000);
                send(read_packet(ADDRESS_SLOT_VALID));
                send(probe_packet(32'd777, list_b));
                send(flush_packet());
                long_list = probe_ids(512, range_base_value, 0);
                send(fill_packet(0, first_image));
                send(probe_packet(32'd777, long_list));
                set_range_base(32'h0003_0000);
                send(probe_packet(32'd777, list_b));
                send(flush_packet());
                drain("range base rewrite");
                expect_total(mark, 0, count_first, 1'b0, "probe before the base write");
                expect_total(mark, 1, 0, 1'b1, "probe after the base write");
                expect_total(mark, 2, direct_probe(first_image, 32'h0002_0000, long_list), 1'b1,
                             "probe in flight at the base write");
                expect_read(mark, ADDRESS_SLOT_VALID, 32'd0, "slot valid after the base write");

                // base near the top of the ID space, and the window's edges
                mark         = seen_log.size();
                second_image = random_bitmap(2);
                set_range_base(32'hFFFF_8000);
                load_slot(1, 32'd778, second_image);
                list_b = sorted_ids(250, 32'hFFFF_7E00, 60);
                send(probe_packet(32'd778, list_b));
                send(flush_packet());
                lengths_expect[0] = direct_probe(second_image, range_base_value, list_b);
                list_b = sorted_ids(300, 32'h0000_0000, 120);
                send(probe_packet(32'd778, list_b));
                send(flush_packet());
                lengths_expect[1] = direct_probe(second_image, range_base_value, list_b);
                list_b = '{32'h0000_7FFE, 32'h0000_7FFF, 32'h0000_8000, 32'h0000_8001, 32'hFFFF_7FFF,
                           32'hFFFF_8000, 32'hFFFF_8001};
                send(probe_packet(32'd778, list_b));
                send(flush_packet());
                lengths_expect[2] = direct_probe(second_image, range_base_value, list_b);
                drain("range base wrap");
                for (int k = 0; k < 3; k++) begin
                    expect_total(mark, k, lengths_expect[k], 1'b0, $sformatf("range window case %0d", k));
                end
            end

            // R7 and the slot table: remap without a refill, refill for another hub
            if (section("slot remap")) begin
                mark         = seen_log.size();
                hub_a        = 32'h0000_0A0A;
                hub_b        = 32'h0000_0B0B;
                set_range_base(32'h0004_0000);
                first_image  = random_bitmap(2);
                second_image = new();
                foreach (second_image.words[k]) begin
                    second_image.words[k] = ~first_image.words[k];
                end
                load_slot(1, hub_a, first_image);
                list_b = probe_ids(200, range_base_value, 0);
                send(probe_packet(hub_a, list_b));
                send(flush_packet());
                send(write_packet(ADDRESS_SLOT_HUB0 + 8'd1, hub_b));
                send(probe_packet(hub_b, list_b));
                send(flush_packet());
                send(probe_packet(hub_a, list_b));
                send(flush_packet());
                send(fill_packet(1, second_image));
                send(probe_packet(hub_b, list_b));
                send(flush_packet());
                send(probe_packet(hub_a, list_b));
                send(flush_packet());
                send(read_packet(ADDRESS_SLOT_VALID));
                drain("slot remap");
                expect_total(mark, 0, direct_probe(first_image, range_base_value, list_b), 1'b0,
                             "probe of the first hub");
                expect_total(mark, 1, 0, 1'b1, "remapped slot without a refill");
                expect_total(mark, 2, 0, 1'b1, "old hub after the remap");
                expect_total(mark, 3, direct_probe(second_image, range_base_value, list_b), 1'b0,
                             "refill for another hub");
                expect_total(mark, 4, 0, 1'b1, "old hub after the refill");
                expect_read(mark, ADDRESS_SLOT_VALID, 32'h0000_0002, "slot valid after the refill");
            end

            // A fill and a slot table write each wait for the probe tasks of
            // their slot, and the lowest valid slot of a hub is used
            if (section("slot order")) begin
                mark         = seen_log.size();
                first_image  = random_bitmap(1);
                second_image = random_bitmap(3);
                long_list    = probe_ids(512, range_base_value, 0);
                load_slot(2, 32'd4242, first_image);
                send(probe_packet(32'd4242, long_list));
                send(fill_packet(2, second_image));
                send(probe_packet(32'd4242, long_list));
                send(flush_packet());
                send(probe_packet(32'd4242, long_list));
                send(write_packet(ADDRESS_SLOT_HUB0 + 8'd2, 32'd4343));
                send(flush_packet());
                load_slot(2, 32'd5000, first_image);
                load_slot(3, 32'd5000, second_image);
                send(probe_packet(32'd5000, long_list));
                send(flush_packet());
                send(write_packet(ADDRESS_SLOT_HUB0 + 8'd2, 32'd5001));
                send(probe_packet(32'd5000, long_list));
                send(flush_packet());
                drain("slot order");
                expect_total(mark, 0, direct_probe(first_image, range_base_value, long_list)
                                      + direct_probe(second_image, range_base_value, long_list),
                             1'b0, "probe before and after a refill");
                expect_total(mark, 1, direct_probe(second_image, range_base_value, long_list), 1'b0,
                             "probe before a slot table write");
                expect_total(mark, 2, direct_probe(first_image, range_base_value, long_list), 1'b0,
                             "lowest valid slot of a hub");
                expect_total(mark, 3, direct_probe(second_image, range_base_value, long_list), 1'b0,
                             "next slot of the hub");
            end

            // Writes to the read-only registers and to the unknown address
            // above them, one beat and long
            if (section("read-only writes")) begin
                mark = seen_log.size();
                codes.delete();
                foreach (write_addresses[k]) begin
                    code = (write_addresses[k] > ADDRESS_REVISION) ? CODE_UNKNOWN_ADDRESS : CODE_READ_ONLY;
                    send(write_packet(write_addresses[k], $urandom() | 32'd1));
                    send(read_packet(write_addresses[k]));
                    send(reshape(write_packet(write_addresses[k], $urandom() | 32'd1), int'(pick(1, 3))));
                    send(read_packet(write_addresses[k]));
                    codes.push_back(code);
                    codes.push_back(code);
                    codes.push_back(CODE_RUNS_LONG);
                end
                drain("read-only writes");
                expect_reports(mark, codes, PACKET_WRITE, "writes to 0x08 to 0x0B");
                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, "REVISION after writes to it");
            end

            // Slot 0 invalid, and reads on both sides of a flush, so that a
            // read-back of each register has bit 0 at 0
            if (section("read-only bit 0")) begin
                mark = seen_log.size();
                send(write_packet(ADDRESS_SLOT_HUB0, 32'd9090));
                slot_hub_value[0] = 32'd9090;
                load_slot(1, 32'd9191, random_bitmap(1));
                for (int k = 0; k < 2; k++) begin
                    send(write_packet(ADDRESS_SLOT_VALID, 32'hFFFF_FFFF));
                    send(write_packet(ADDRESS_EPOCH, 32'hFFFF_FFFF));
                    send(read_packet(ADDRESS_SLOT_VALID));
                    send(read_packet(ADDRESS_EPOCH));
                    send(flush_packet());
                end
                drain("read-only bit 0");
                if (even_reads(mark, ADDRESS_SLOT_VALID) == 0 || even_reads(mark, ADDRESS_EPOCH) == 0) begin
                    fail("read-only bit 0: no read-back of SLOT_VALID and of EPOCH with bit 0 at 0");
                end
            end

            // A read-only write and a long REVISION write behind flushes whose
            // totals wait for long merges
            if (section("read-only write behind a flush")) begin
                mark       = seen_log.size();
                write_beat = beats_accepted + 64'(2 * beats_of(512) + 3);
                pool       = id_pool(1024);
                send(merge_packet(subset(pool, 512), subset(pool, 512)));
                send(flush_packet());
                send(write_packet(ADDRESS_EPOCH, $urandom()));
                pool = id_pool(1024);
                send(merge_packet(subset(pool, 512), subset(pool, 512)));
                send(flush_packet());
                send(reshape(write_packet(ADDRESS_REVISION, $urandom()), 2));
                while (beats_accepted < write_beat) begin
                    @(beat_taken);
                end
                write_time = last_accept_time;
                drain("read-only write behind a flush");
                index = total_after(mark, 0);
                if (index < 0 || seen_time[index] < write_time + 50.0 * core_period) begin
                    fail("read-only write behind a flush: the total was not outstanding at the write");
                end
                for (int k = mark; k < index; k++) begin
                    if (seen_log[k].kind == KIND_ERROR) begin
                        fail($sformatf("read-only write behind a flush: %s before the total",
                                       describe(seen_log[k])));
                    end
                end
                expect_reports(mark, '{CODE_READ_ONLY, CODE_READ_ONLY, CODE_RUNS_LONG}, PACKET_WRITE,
                               "read-only writes behind flushes");
            end
        endtask

        // ==================================================================
        // Test: packet framing
        // ==================================================================

        static task test_framing();
            id_list_t    pool;
            id_list_t    list_a;
            id_list_t    list_b;
            packet_t     packet;
            int unsigned mark;
            bitmap_t     image;

            configure_slots(2);
            drain("framing setup");

            // R4: truncated and overlong tasks
            if (section("task framing")) begin
                for (int change = -4; change <= 5; change++) begin
                    if (change == 0) begin
                        continue;
                    end
                    pool   = id_pool(70);
                    list_a = subset(pool, 30);
                    list_b = subset(pool, 30);
                    send(reshape(merge_packet(list_a, list_b), change));
                    send(read_packet(ADDRESS_EPOCH));
                    send(flush_packet());
                    send(reshape(probe_packet(slot_hub_value[0],
                                              probe_ids(40, range_base_value, 0)), change));
                    send(flush_packet());
                end
                pool   = id_pool(70);
                list_a = subset(pool, 30);
                list_b = subset(pool, 30);
                send(reshape(merge_packet(list_a, list_b), -8));
                send(flush_packet());
                send(reshape(merge_packet(list_a, list_b), -5));
                send(flush_packet());
                list_a.delete();
                list_b.delete();
                send(reshape(merge_packet(list_a, list_b), 2));
                send(flush_packet());
                pool   = id_pool(1100);
                list_a = subset(pool, 520);
                list_b = subset(pool, 40);
                send(reshape(merge_packet(list_a, list_b), -3));
                send(flush_packet());
                send(reshape(merge_packet(list_a, list_b), 3));
                send(flush_packet());
                drain("task framing");
            end

            // R4: fills cut at the header, in the middle, one beat short, and long
            if (section("fill framing")) begin
                mark  = seen_log.size();
                image = random_bitmap(2);
                send(reshape(fill_packet(0, image), -256));
                send(read_packet(ADDRESS_SLOT_VALID));
                send(reshape(fill_packet(1, image), -150));
                send(read_packet(ADDRESS_SLOT_VALID));
                send(reshape(fill_packet(2, image), -1));
                send(read_packet(ADDRESS_SLOT_VALID));
                send(probe_packet(slot_hub_value[2], probe_ids(50, range_base_value, 0)));
                send(flush_packet());
                send(reshape(fill_packet(3, image), 2));
                send(read_packet(ADDRESS_SLOT_VALID));
                list_b = probe_ids(100, range_base_value, 0);
                send(probe_packet(slot_hub_value[3], list_b));
                send(flush_packet());
                drain("fill framing");
                expect_read(mark, ADDRESS_SLOT_VALID, 32'h0000_0008, "slot valid after cut fills");
                expect_total(mark, 0, 0, 1'b1, "probe of a slot whose fill was cut");
                expect_total(mark, 1, direct_probe(image, range_base_value, list_b), 1'b0,
                             "probe of a slot with a long fill");
            end

            // R4: configuration packets, flushes and unknown types
            if (section("short packet framing")) begin
                send(reshape(write_packet(ADDRESS_THRESHOLD, 32'd100), 1));
                send(read_packet(ADDRESS_THRESHOLD));
                send(reshape(write_packet(8'h0C, 32'd100), 3));
                send(reshape(read_packet(ADDRESS_THRESHOLD), 2));
                send(reshape(read_packet(8'h33), 1));
                send(reshape(flush_packet(), 1));
                send(reshape(flush_packet(), 4));
                send(write_packet(ADDRESS_THRESHOLD, 32'd512));
                send(reshape(write_packet(ADDRESS_SLOT_VALID, 32'd3), 1));
                for (int kind = 0; kind < 16; kind++) begin
                    if (kind >= 1 && kind <= 5) begin
                        continue;
                    end
                    send(unknown_packet(kind, 1));
                    send(unknown_packet(kind, pick(2, 6)));
                end
                send(unknown_packet(0, 300));
                send(read_packet(ADDRESS_EPOCH));
                drain("short packet framing");
            end

            // Random mix of framing errors between ordinary packets
            if (section("framing mix")) begin
                for (int k = 0; k < 120; k++) begin
                    packet = random_packet(2, 40);
                    send(packet);
                end
                send(flush_packet());
                drain("framing mix");
            end

            // A flush and a range base write that run long and must first
            // wait, the flush for a total still owed and the write for a
            // task in flight. This section clears the slots.
            if (section("long packets that wait")) begin
                pool = id_pool(1024);
                send(merge_packet(subset(pool, 512), subset(pool, 512)));
                send(flush_packet());
                send(reshape(flush_packet(), 2));
                pool = id_pool(1024);
                send(merge_packet(subset(pool, 512), subset(pool, 512)));
                range_base_value = range_base_value + 32'h0001_0000;
                send(reshape(write_packet(ADDRESS_RANGE_BASE, range_base_value), 2));
                send(read_packet(ADDRESS_RANGE_BASE));
                send(flush_packet());
                drain("long packets that wait");
            end
        endtask

        // ==================================================================
        // Test: result backpressure
        // ==================================================================

        static task test_backpressure();
            longint unsigned stalled_before;
            packet_t         packet;

            configure_slots(1);
            drain("backpressure setup");

            // result_tready held low until both FIFOs are full
            if (section("ready held low")) begin
                ready_low      = 1'b1;
                stalled_before = stalled_edges;
                for (int k = 0; k < 160; k++) begin
                    case (k % 5)
                        0:       packet = read_packet(8'(pick(0, 12)));
                        1:       packet = unknown_packet(pick(6, 15), pick(1, 3));
                        2:       packet = flush_packet();
                        3:       packet = random_packet(0, 24);
                        default: packet = write_packet(8'(pick(10, 40)), $urandom());
                    endcase
                    send(packet);
                end
                wait_core(3000);
                note($sformatf("fetch port stalled for %0d fabric edges while result_tready was low",
                               stalled_edges - stalled_before));
                ready_low = 1'b0;
                drain("ready held low");
            end

            // random ready and valid
            if (section("random handshakes")) begin
                ready_percent = 30;
                gap_percent   = 40;
                for (int k = 0; k < 150; k++) begin
                    send(random_packet(1, 48));
                end
                send(flush_packet());
                drain("random handshakes");
                ready_percent = 100;
                gap_percent   = 0;
            end

            // ready in long low bursts while totals wait for long tasks
            if (section("ready bursts")) begin
                fork
                    begin
                        for (int burst = 0; burst < 30; burst++) begin
                            ready_low = 1'b1;
                            wait_core(pick(50, 200));
                            ready_low = 1'b0;
                            wait_core(pick(1, 20));
                        end
                    end
                join_none
                for (int k = 0; k < 80; k++) begin
                    send(random_packet(1, 200));
                    if (k % 3 == 0) begin
                        send(flush_packet());
                    end
                end
                wait_core(7000);
                ready_low = 1'b0;
                drain("ready bursts");
            end
        endtask

        // ==================================================================
        // Test: resets in mid-traffic
        // ==================================================================

        // test_mode stays at 0 in the sweeps, as the functional mode sets it.
        // The test-mode section below covers the synchronizers' bypass.

        // Traffic around a reset: a few packets, with slot fills now and then
        // so that probe tasks find valid slots after a core reset
        static function packet_t reset_traffic(int unsigned iteration, bit refill);
            packet_t packet;
            int unsigned count;
            if (refill) begin
                packet = {packet, write_packet(ADDRESS_RANGE_BASE, range_base_value)};
                packet = {packet, write_packet(ADDRESS_SLOT_HUB0, slot_hub_value[0])};
                packet = {packet, fill_packet(0, slot_image[0])};
            end
            count = pick(8, 14);
            for (int k = 0; k < count; k++) begin
                packet = {packet, random_packet((iteration % 3 == 2) ? 2 : 1, 64)};
            end
            return packet;
        endfunction

        // R3: each reset at the minimum length, its start swept over the cycles
        // of a beat's crossing into the core clock, followed by an access in the
        // first cycle after it ends
        static task reset_sweep(string name, bit core, bit fabric, int unsigned count);
            packet_t         traffic;
            packet_t         tail;
            longint unsigned marker;
            real             offset;
            int unsigned     reset_count;
            bit              refill;

            for (int unsigned iteration = 0; iteration < count; iteration++) begin
                refill  = core ? (iteration % 4 == 0) : 1'b0;
                traffic = reset_traffic(iteration, refill);
                for (int k = 0; k < 4; k++) begin
                    tail = {tail, random_packet(0, 32)};
                end
                ready_percent = (iteration % 3 == 0) ? 40 : 100;
                gap_percent   = (iteration % 4 == 1) ? 30 : 0;
                marker        = beats_accepted + 64'(pick(traffic.size() / 3 + 1, traffic.size()));
                offset        = (iteration * 9.0 * sweep_scale) / count + $urandom_range(370) / 1000.0 * sweep_scale;
                reset_count   = resets_done;
                note($sformatf("%s %0d: reset %0.3f ns after beat %0d", name, iteration, offset,
                               marker));
                reset_after_beat(marker, offset, core, fabric);
                send(traffic);
                send(tail);
                tail.delete();
                wait_reset(reset_count + 1);
                ready_percent = 100;
                gap_percent   = 0;
                if (pick(0, 1) == 1) begin
                    send(probe_packet(slot_hub_value[0], probe_ids(30, range_base_value, 0)));
                end
                send_sync_reads();
                drain($sformatf("%s %0d", name, iteration));
                if (tracker.outcomes() > 1) begin
                    note($sformatf("%0d outcomes of the reset still fit", tracker.outcomes()));
                end
            end
        endtask

        // R3, R4: a core reset at beats of a fill whose data reads as headers
        static task fill_core_resets();
            int unsigned     beats [10] = '{0, 1, 2, 3, 100, 128, 253, 254, 255, 256};
            bitmap_t         image;
            packet_t         traffic;
            longint unsigned marker;
            int unsigned     reset_count;
            int unsigned     mark;
            id_list_t        list_b;

            image = new();
            for (int k = 0; k < 256; k++) begin
                image.words[k]        = header_like();
                image.words[k][39:32] = ADDRESS_EPOCH;
            end
            foreach (beats[n]) begin
                traffic.delete();
                traffic = {traffic, write_packet(ADDRESS_SLOT_HUB0, 32'd99)};
                traffic = {traffic, fill_packet(0, image)};
                marker      = beats_accepted + 64'(2 + beats[n]);
                reset_count = resets_done;
                reset_after_beat(marker, $urandom_range(6000) / 1000.0 * sweep_scale, 1'b1, 1'b0);
                send(traffic);
                send(read_packet(ADDRESS_EPOCH));
                wait_reset(reset_count + 1);
                send(read_packet(ADDRESS_SLOT_VALID));
                send(read_packet(ADDRESS_SLOT_HUB0));
                send(flush_packet());
                drain($sformatf("core reset at fill beat %0d", beats[n]));
            end
            mark   = seen_log.size();
            image  = random_bitmap(2);
            list_b = probe_ids(120, 32'd0, 0);
            send(write_packet(ADDRESS_SLOT_HUB0, 32'd99));
            send(fill_packet(0, image));
            send(probe_packet(32'd99, list_b));
            send(flush_packet());
            drain("fill after core resets");
            expect_total(mark, 0, direct_probe(image, 32'd0, list_b), 1'b0, "probe after the refill");
            slot_hub_value[0] = 32'd99;
            slot_image[0]     = image;
            range_base_value  = 32'd0;
        endtask

        // R5: a fabric reset at a chosen point of the stream, once the core has
        // read every beat before it, then a fill of the same slot and a flush
        static task fabric_reset_at(string what, packet_t part, int unsigned slot, bit check_cut_task);
            int unsigned mark;
            id_list_t    list_b;
            bitmap_t     image;
            mark = seen_log.size();
            send(part);
            wait_sent();
            wait_core(300);
            tracker.settle();
            pulse_reset(1'b0, 1'b1);
            image  = random_bitmap(2);
            list_b = probe_ids(80, range_base_value, 0);
            send(read_packet(ADDRESS_SLOT_VALID));
            send(fill_packet(slot, image));
            send(flush_packet());
            send(probe_packet(slot_hub_value[slot], list_b));
            send(flush_packet());
            drain(what);
            slot_image[slot] = image;
            if (check_cut_task) begin
                expect_total(mark, 0, 0, 1'b1, $sformatf("%s: epoch of the cut task", what));
            end
            expect_total(mark, 1, direct_probe(image, range_base_value, list_b), 1'b0,
                         $sformatf("%s: probe after the refill", what));
        endtask

        // With test_mode at 1 and scan_en at 0 the reset ports bypass their
        // synchronizers and act at the first clock edge. On the tester's
        // 100 MHz clocks a reset of the minimum length spans one or two core
        // edges, so a bypass that still waited for the synchronizer would
        // leave the core domain out of reset. Both resets fall together,
        // because on these clocks a core reset alone ends before the fabric
        // side has seen the clear request, and the port could take a beat
        // that the clear then drops.
        static task test_mode_reset();
            real         functional_period;
            real         functional_high;
            real         functional_low;
            int unsigned cycles;
            int unsigned mark;
            id_list_t    list_b;

            // registers away from their reset values
            send(write_packet(ADDRESS_THRESHOLD, 32'd300));
            set_range_base(32'h0005_0000);
            send_sync_reads();
            drain("test mode setup");

            // a message held on the result port
            ready_low = 1'b1;
            send(read_packet(ADDRESS_THRESHOLD));
            wait_sent();
            cycles = 0;
            while (result_tvalid !== 1'b1) begin
                wait_core(1);
                cycles++;
                if (cycles > 200) begin
                    fail("no message waits on the result port");
                end
            end

            // tester clocks
            functional_period = core_period;
            functional_high   = fabric_high;
            functional_low    = fabric_low;
            core_period       = shift_period;
            fabric_high       = shift_period / 2.0;
            fabric_low        = shift_period / 2.0;
            set_test_mode(1'b1);

            // resets of the minimum length, from just after a core edge, so
            // that they span exactly one
            @(posedge clk_core);
            #(core_period / 10.0);
            pulse_reset(1'b1, 1'b1);
            ready_low = 1'b0;
            mark      = seen_log.size();
            send_sync_reads();
            drain("test mode reset");
            expect_read(mark, ADDRESS_THRESHOLD, 32'd512, "threshold after the test-mode reset");
            expect_read(mark, ADDRESS_RANGE_BASE, 32'd0, "range base after the test-mode reset");

            // functional mode through a normal reset, then a probe task
            core_period = functional_period;
            fabric_high = functional_high;
            fabric_low  = functional_low;
            set_test_mode(1'b0);
            pulse_reset(1'b1, 1'b1);
            configure_slots(1);
            mark   = seen_log.size();
            list_b = probe_ids(100, range_base_value, 0);
            send(probe_packet(slot_hub_value[0], list_b));
            send(flush_packet());
            drain("after the test-mode reset");
            expect_total(mark, 0, direct_probe(slot_image[0], range_base_value, list_b), 1'b0,
                         "probe after the return to the functional mode");
        endtask

        // REVISION read in the first fabric cycle after the reset ends, with
        // the reset's start stepped over a core cycle
        static task revision_after_reset(string what, bit core, bit fabric);
            int unsigned mark;
            for (int k = 0; k < 4; k++) begin
                mark = seen_log.size();
                @(posedge clk_core);
                #(k * core_period / 4.0 + $urandom_range(200) / 1000.0 * core_period);
                first_read_address = ADDRESS_REVISION;
                pulse_reset(core, fabric);
                first_read_address = ADDRESS_EPOCH;
                drain($sformatf("%s %0d", what, k));
                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, $sformatf("%s %0d", what, k));
            end
        endtask

        static task test_core_reset();
            configure_slots(1);
            drain("core reset setup");
            if (section("core reset sweep")) begin
                reset_sweep("core reset", 1'b1, 1'b0, (iterations > 0) ? iterations : 24);
            end
            if (section("core reset in fills")) begin
                fill_core_resets();
            end
            if (section("test mode reset")) begin
                test_mode_reset();
            end
            if (section("revision after core reset")) begin
                revision_after_reset("revision after core reset", 1'b1, 1'b0);
            end
        endtask

        static task test_fabric_reset();
            id_list_t pool;
            packet_t  packet;

            configure_slots(1);
            drain("fabric reset setup");
            if (section("fabric reset cases")) begin
                packet = probe_packet(slot_hub_value[0], probe_ids(300, range_base_value, 0));
                fabric_reset_at("fabric reset in a probe list", head_of(packet, 21), 0, 1'b1);
                packet = probe_packet(slot_hub_value[1], probe_ids(100, range_base_value, 0));
                fabric_reset_at("fabric reset after a probe descriptor", head_of(packet, 1), 1, 1'b1);
                pool   = id_pool(400);
                packet = merge_packet(subset(pool, 200), subset(pool, 150));
                fabric_reset_at("fabric reset in a merge list", head_of(packet, 30), 2, 1'b1);
                packet = merge_packet(subset(pool, 100), subset(pool, 100));
                fabric_reset_at("fabric reset after a merge descriptor", head_of(packet, 1), 2, 1'b1);
                packet = fill_packet(3, random_bitmap(1));
                fabric_reset_at("fabric reset in a fill", head_of(packet, 101), 3, 1'b0);
                packet = fill_packet(1, random_bitmap(1));
                fabric_reset_at("fabric reset after a fill header", head_of(packet, 1), 1, 1'b0);
                packet = reshape(merge_packet(subset(pool, 30), subset(pool, 30)), 10);
                fabric_reset_at("fabric reset in the extra beats of a long task", head_of(packet, 14), 0,
                                1'b0);
                packet = unknown_packet(11, 20);
                fabric_reset_at("fabric reset in a packet of unknown type", head_of(packet, 8), 0, 1'b0);

                // The fill header waits behind two long probe tasks of its
                // slot until well after the reset, while later packets queue.
                packet = {probe_packet(slot_hub_value[2], probe_ids(512, range_base_value, 0)),
                          probe_packet(slot_hub_value[2], probe_ids(512, range_base_value, 0)),
                          head_of(fill_packet(2, random_bitmap(1)), 1)};
                fabric_reset_at("fabric reset while a fill header waits for its slot", packet, 2, 1'b0);
            end
            if (section("fabric reset sweep")) begin
                reset_sweep("fabric reset", 1'b0, 1'b1, (iterations > 0) ? iterations : 24);
            end
            if (section("revision after fabric reset")) begin
                revision_after_reset("revision after fabric reset", 1'b0, 1'b1);
            end
        endtask

        static task test_both_resets();
            configure_slots(1);
            drain("both resets setup");
            if (section("both resets sweep")) begin
                reset_sweep("both resets", 1'b1, 1'b1, (iterations > 0) ? iterations : 20);
            end
            if (section("revision after both resets")) begin
                revision_after_reset("revision after both resets", 1'b1, 1'b1);
            end
        endtask

        // ==================================================================
        // Test: random traffic with resets
        // ==================================================================

        static task test_random();
            int unsigned reset_count;
            int unsigned kind;
            int unsigned segments;

            configure_slots($urandom_range(3));
            drain("random setup");
            segments = (iterations > 0) ? iterations : 10;
            for (int segment = 0; segment < segments; segment++) begin
                current_section = $sformatf("random segment %0d", segment);
                ready_percent   = chance(50) ? 100 : pick(20, 100);
                gap_percent     = chance(50) ? 0 : pick(0, 60);
                if (chance(20)) begin
                    configure_slots($urandom_range(3));
                end
                kind   = $urandom_range(3);
                reset_count = resets_done;
                if (kind != 0) begin
                    fork
                        begin
                            #(pick(50, 600) * core_period + $urandom_range(999) / 1000.0);
                            pulse_reset(kind != 2, kind != 1);
                        end
                    join_none
                end
                for (int k = 0; k < 40; k++) begin
                    send(random_packet(2, 64));
                    if ($dist_uniform(epoch_seed, 0, 99) < 15) begin
                        send(flush_burst());
                    end
                end
                if (kind != 0) begin
                    wait_reset(reset_count + 1);
                    note($sformatf("reset of kind %0d done", kind));
                end
                ready_percent = 100;
                gap_percent   = 0;
                send_sync_reads();
                drain(current_section);
            end
            note($sformatf("error reports seen in %0d epochs", report_epochs()));
        endtask

        static function int unsigned report_epochs();
            bit          reached [logic [7:0]];
            foreach (seen_log[k]) begin
                if (seen_log[k].kind == KIND_ERROR) begin
                    reached[seen_log[k].data[15:8]] = 1'b1;
                end
            end
            return reached.num();
        endfunction

        // ==================================================================
        // Test: epoch numbers in error reports
        // ==================================================================

        static task flush_to(logic [7:0] target);
            while (open_epoch_sent != target) begin
                send(flush_packet());
                open_epoch_sent++;
            end
        endtask

        // A report of each code in the target epoch, then a flush that runs
        // long, which reports in the epoch that it closes and only after
        // that epoch's total
        static task reports_in_epoch(logic [7:0] target);
            id_list_t    pool;
            int unsigned mark;
            int unsigned kind;
            int          total;
            int          last_report;
            string       what;

            what = $sformatf("reports in epoch %0d", target);
            flush_to(target);
            mark = seen_log.size();
            kind = chance(30) ? 0 : pick(6, 15);
            send(unknown_packet(kind, pick(1, 3)));
            pool = id_pool(40);
            send(reshape(merge_packet(subset(pool, 20), subset(pool, 20)), -int'(pick(1, 3))));
            send(reshape(write_packet(ADDRESS_THRESHOLD, 32'd512), int'(pick(1, 2))));
            send(write_packet(8'h0B, $urandom()));
            send(write_packet(ADDRESS_SLOT_VALID, $urandom()));
            send(read_packet(ADDRESS_EPOCH));
            send(reshape(flush_packet(), int'(pick(1, 2))));
            open_epoch_sent++;
            drain(what);
            expect_epoch_reports(mark,
                                 '{CODE_UNKNOWN_TYPE, CODE_ENDS_EARLY, CODE_RUNS_LONG, CODE_UNKNOWN_ADDRESS,
                                   CODE_READ_ONLY, CODE_RUNS_LONG},
                                 '{kind, PACKET_TASK, PACKET_WRITE, PACKET_WRITE, PACKET_WRITE, PACKET_FLUSH},
                                 '{target, target, target, target, target, target}, what);
            total       = total_of_epoch(mark, target);
            last_report = report_after(mark, 5);
            if (total < 0 || total > last_report) begin
                fail($sformatf("%s: the long flush's report left before the total of its epoch", what));
            end
        endtask

        // A write to 0x0B in the first fabric cycle after a reset of the
        // given kind: its code 4 report is the first message, in the epoch
        // given
        static task report_after_reset(string what, bit core, bit fabric, logic [7:0] epoch);
            int unsigned mark;
            drain($sformatf("before the %s", what));
            mark               = seen_log.size();
            first_access_write = 1'b1;
            first_read_address = 8'h0B;
            pulse_reset(core, fabric);
            first_access_write = 1'b0;
            first_read_address = ADDRESS_EPOCH;
            drain(what);
            if (seen_log.size() <= mark) begin
                fail($sformatf("%s: no message", what));
            end else if (seen_log[mark].kind != KIND_ERROR || seen_log[mark].data[7:0] != 8'h34
                         || seen_log[mark].data[15:8] != epoch) begin
                fail($sformatf("%s: expected error report code 4 type 3 epoch %0d first, seen %s", what,
                               epoch, describe(seen_log[mark])));
            end
        endtask

        static task test_epochs();
            logic [7:0]  targets [11] = '{8'd0, 8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd128,
                                          8'd255, 8'd0};
            logic [31:0] hubs [4]     = '{32'h1357_2468, 32'h0000_8001, 32'h7F00_00FE, 32'h00FF_5A00};
            id_list_t    pool;
            int unsigned mark;
            int unsigned kind;
            int          total;
            longint unsigned report_beat;
            realtime     report_time;

            drain("epochs setup");

            // 0, every bit alone, 255 and across the wrap to 0
            if (section("report codes by epoch")) begin
                foreach (targets[k]) begin
                    reports_in_epoch(targets[k]);
                end
            end

            // Reports right after a flush whose total waits for a long merge
            // leave after that total, in the next epoch, and so does the
            // report of a long flush behind them
            if (section("reports behind a flush")) begin
                flush_to(8'h5A);
                mark        = seen_log.size();
                report_beat = beats_accepted + 64'(2 * beats_of(512) + 3);
                kind        = pick(6, 15);
                pool        = id_pool(1024);
                send(merge_packet(subset(pool, 512), subset(pool, 512)));
                send(flush_packet());
                send(write_packet(8'h0B, $urandom()));
                send(reshape(flush_packet(), 2));
                send(unknown_packet(kind, 1));
                open_epoch_sent += 2;
                while (beats_accepted < report_beat) begin
                    @(beat_taken);
                end
                report_time = last_accept_time;
                drain("reports behind a flush");
                total = total_of_epoch(mark, 8'h5A);
                if (total < 0 || seen_time[total] < report_time + 50.0 * core_period) begin
                    fail("reports behind a flush: the total was not outstanding at the report's packet");
                end
                expect_epoch_reports(mark, '{CODE_UNKNOWN_ADDRESS, CODE_RUNS_LONG, CODE_UNKNOWN_TYPE},
                                     '{PACKET_WRITE, PACKET_FLUSH, kind}, '{8'h5B, 8'h5B, 8'h5C},
                                     "reports behind a flush");
                if (report_after(mark, 0) < total
                    || report_after(mark, 1) < total_of_epoch(mark, 8'h5B)) begin
                    fail("reports behind a flush: a report left before the total of the epoch before it");
                end
            end

            // result_tready low while more reports come than the result queue
            // holds, so that some wait for queue space, one behind a flush
            // whose total waits too
            if (section("reports wait for queue space")) begin
                flush_to(8'hA5);
                drain("flushes before the held reports");
                mark      = seen_log.size();
                ready_low = 1'b1;
                send(write_packet(8'h0B, $urandom()));
                send(write_packet(ADDRESS_EPOCH, $urandom()));
                send(unknown_packet(0, 1));
                send(write_packet(ADDRESS_REVISION, $urandom()));
                send(flush_packet());
                send(write_packet(ADDRESS_SLOT_VALID, $urandom()));
                send(reshape(read_packet(ADDRESS_THRESHOLD), 1));
                open_epoch_sent++;
                wait_sent();
                wait_core(300);
                if (seen_log.size() != mark || result_tvalid !== 1'b1) begin
                    fail("reports wait for queue space: a message left, or none waited, with ready low");
                end
                ready_low = 1'b0;
                drain("reports wait for queue space");
                expect_epoch_reports(mark,
                                     '{CODE_UNKNOWN_ADDRESS, CODE_READ_ONLY, CODE_UNKNOWN_TYPE, CODE_READ_ONLY,
                                       CODE_READ_ONLY, CODE_RUNS_LONG},
                                     '{PACKET_WRITE, PACKET_WRITE, 0, PACKET_WRITE, PACKET_WRITE, PACKET_READ},
                                     '{8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA6, 8'hA6},
                                     "reports wait for queue space");
            end

            // Every register read back in epoch 255, with values whose bits
            // 15:8 are neither 0x00 nor 0xFF where the register allows it
            if (section("read-backs in epoch 255")) begin
                flush_to(8'hFF);
                send(write_packet(ADDRESS_THRESHOLD, 32'd300));
                send(write_packet(ADDRESS_RANGE_BASE, 32'hA5C3_0F01));
                for (int s = 0; s < 4; s++) begin
                    send(write_packet(ADDRESS_SLOT_HUB0 + 8'(s), hubs[s]));
                end
                mark = seen_log.size();
                for (int address = 0; address < 16; address++) begin
                    send(read_packet(8'(address)));
                end
                send(read_packet(8'h80));
                send(read_packet(8'hFF));
                drain("read-backs in epoch 255");
                expect_read(mark, ADDRESS_THRESHOLD, 32'd300, "threshold in epoch 255");
                expect_read(mark, ADDRESS_RANGE_BASE, 32'hA5C3_0F01, "range base in epoch 255");
                for (int s = 0; s < 4; s++) begin
                    expect_read(mark, ADDRESS_SLOT_HUB0 + 8'(s), hubs[s],
                                $sformatf("slot %0d hub in epoch 255", s));
                end
                expect_read(mark, ADDRESS_SLOT_VALID, 32'd0, "slot valid in epoch 255");
                expect_read(mark, ADDRESS_EPOCH, 32'h0000_00FF, "EPOCH in epoch 255");
                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, "REVISION in epoch 255");
                send(write_packet(ADDRESS_THRESHOLD, 32'd512));
            end

            // A core reset alone, and both resets, restart the epoch at 0; a
            // fabric reset alone leaves it
            if (section("reports after resets")) begin
                flush_to(8'h77);
                report_after_reset("core reset alone", 1'b1, 1'b0, 8'h00);
                open_epoch_sent = '0;
                reports_in_epoch(8'h00);
                flush_to(8'h33);
                report_after_reset("fabric reset alone", 1'b0, 1'b1, 8'h33);
                reports_in_epoch(8'h33);
                flush_to(8'hC9);
                report_after_reset("both resets", 1'b1, 1'b1, 8'h00);
                open_epoch_sent = '0;
                reports_in_epoch(8'h00);
            end
        endtask

        // ==================================================================
        // Run
        // ==================================================================

        static task run();
            case (test_name)
                "workload":     test_workload();
                "lists":        test_lists();
                "config":       test_config();
                "framing":      test_framing();
                "backpressure": test_backpressure();
                "core_reset":   test_core_reset();
                "fabric_reset": test_fabric_reset();
                "both_resets":  test_both_resets();
                "random":       test_random();
                "epochs":       test_epochs();
                default:        fail($sformatf("unknown test %s", test_name));
            endcase

            current_section = "end";
            drain("end of test");
            if (tracker.failed) begin
                fail(tracker.failure);
            end
            note($sformatf("%0d messages, %0d beats, %0d resets, at most %0d reset outcomes at once",
                           seen_log.size(), beats_accepted, resets_done, tracker.most_candidates));
            if (sie_lane_monitor_pkg::lanes_bound > 0) begin
                note($sformatf("lane monitors: %0d lanes bound, %0d reports", sie_lane_monitor_pkg::lanes_bound,
                               sie_lane_monitor_pkg::reports));
            end
            if (sie_lane_monitor_pkg::reports > 0) begin
                fail($sformatf("%0d reports of the lane checks", sie_lane_monitor_pkg::reports));
            end
            if (!finished) begin
                finished = 1'b1;
                $display("BENCH PASS");
                $finish;
            end
        endtask

    endclass

    // ======================================================================
    // Port processes
    // ======================================================================

    always @(posedge clk_fab) begin
        if (!finished) begin
            bench::fabric_edge();
            fetch_tvalid <= next_tvalid;
            fetch_tdata  <= next_tdata;
            fetch_tlast  <= next_tlast;
        end
    end

    always @(negedge rst_core_n) begin
        core_falls++;
        core_discard = 1'b1;
    end

    always @(posedge clk_core) begin
        if (!finished) begin
            bench::result_edge();
            result_tready <= next_tready;
        end
    end

    always @(mode_request) begin
        test_mode = test_mode_request;
    end

    // reset pulses of the minimum length
    always @(reset_request) begin
        if (reset_core_request) begin
            rst_core_n   = 1'b0;
            core_discard = 1'b1;
        end
        if (reset_fabric_request) begin
            rst_fab_n = 1'b0;
        end
        #(reset_length);
        if (send_queue.size() == 0 && first_access_write) begin
            bench::send(bench::write_packet(first_read_address, 32'd0));
        end else if (send_queue.size() == 0) begin
            bench::send(bench::read_packet(first_read_address));
        end
        if (reset_core_request) begin
            rst_core_n   = 1'b1;
            drop_to_last = in_packet;
            core_discard = 1'b0;
        end
        if (reset_fabric_request) begin
            rst_fab_n = 1'b1;
        end
        first_access_armed = 1'b1;
        resets_done++;
        -> reset_finished;
    end

    // ======================================================================
    // Main
    // ======================================================================

    initial begin
        real watchdog_ns;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("only=%s", only_section));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        map_seed = int'(seed);
        epoch_seed = int'(seed);
        void'($value$plusargs("iterations=%d", iterations));
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("period_ns=%f", period_argument)) begin
            core_period = period_argument;
        end

        if ($value$plusargs("fabric_period_ns=%f", fabric_argument)) begin
            fabric_period = fabric_argument;
        end

        fabric_low   = $rtoi(fabric_period * 500.0 + 0.5) / 1000.0;
        fabric_high  = fabric_period - fabric_low;
        // the first rising edge of clk_fab, drawn over the fabric period
        fabric_phase = $urandom_range(1332) / 1000.0 * (fabric_period / 1.333);
        sweep_scale  = (core_period / 1.0 > fabric_period / 1.333) ? core_period / 1.0
                                                                    : fabric_period / 1.333;
        watchdog_ns  = 200000.0 * core_period;
        bench::note($sformatf({"clocks: clk_core %0.3f ns, clk_fab %0.3f ns (high %0.3f ns, low %0.3f ns, ",
                               "first rising edge at %0.3f ns), resets %0.3f ns, shift clocks %0.3f ns, ",
                               "reset sweeps scaled by %0.3f"}, core_period, fabric_period, fabric_high,
                              fabric_low, fabric_phase, reset_length, shift_period, sweep_scale));

        tracker = new();
        foreach (slot_hub_value[s]) begin
            slot_hub_value[s] = '0;
        end

        // The fabric clock starts at a random phase, and its period is not a
        // multiple of the core period, so the phase between the clocks drifts.
        fork
            forever begin
                #(core_period / 2.0);
                clk_core = ~clk_core;
            end
            begin
                #(fabric_phase);
                forever begin
                    clk_fab = 1'b1;
                    #(fabric_high);
                    clk_fab = 1'b0;
                    #(fabric_low);
                end
            end
            begin
                #(watchdog_ns);
                bench::fail("watchdog: the run did not end");
            end
        join_none

        // power-on reset of both domains, released at unrelated times
        #(reset_length + $urandom_range(4000) / 1000.0);
        rst_core_n   = 1'b1;
        core_discard = 1'b0;
        #($urandom_range(4000) / 1000.0);
        rst_fab_n = 1'b1;
        repeat (4) @(posedge clk_core);
        sie_lane_monitor_pkg::armed = 1'b1;

        bench::run();
    end

endmodule
