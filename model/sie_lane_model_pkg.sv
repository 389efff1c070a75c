// ==========================================================================
// sie_lane_model_pkg.sv: reference model of the lane at its ports
// ==========================================================================

`timescale 1ns/1ps

package sie_lane_model_pkg;

    // ----------------------------------------------------------------------
    // Contract figures
    // ----------------------------------------------------------------------
    localparam int WINDOW_IDS         = 8;
    localparam int MAX_LIST_IDS       = 512;
    localparam int MERGE_FIXED_CYCLES = 10;
    localparam int PROBE_CREDITS      = 8;
    localparam int SLOTS              = 4;
    localparam int SLOT_BITS          = 65536;
    localparam int BEAT_BITS          = 256;
    localparam int FILL_BEATS         = SLOT_BITS / BEAT_BITS;
    localparam int ROUND_TRIP_LIMIT   = 9;
    localparam int ROUND_TRIP_PLANNED = 6;

    typedef bit [31:0] vertex_id_t;
    typedef vertex_id_t id_list_t[$];

    typedef struct {
        bit [1:0]  slot;
        bit [15:0] index;
    } probe_request_t;

    typedef probe_request_t request_list_t[$];

    // ----------------------------------------------------------------------
    // Hub bitmap, four slots of 64K bits
    // ----------------------------------------------------------------------
    class hub_bitmap;
        bit [31:0] words [SLOTS][SLOT_BITS / 32];

        function void clear_slot(int slot);
            for (int w = 0; w < SLOT_BITS / 32; w++) begin
                words[slot][w] = '0;
            end
        endfunction

        function void set_bit(int slot, bit [15:0] index, bit value);
            words[slot][index[15:5]][index[4:0]] = value;
        endfunction

        function bit hit(bit [1:0] slot, bit [15:0] index);
            return words[slot][index[15:5]][index[4:0]];
        endfunction

        // Fill beat k carries bit index 256k + j in bit j
        function bit [BEAT_BITS-1:0] fill_beat(int slot, int beat);
            bit [BEAT_BITS-1:0] data;
            for (int w = 0; w < BEAT_BITS / 32; w++) begin
                data[32*w +: 32] = words[slot][beat * (BEAT_BITS / 32) + w];
            end
            return data;
        endfunction

        function int ones(int slot);
            int total = 0;
            for (int w = 0; w < SLOT_BITS / 32; w++) begin
                total += $countones(words[slot][w]);
            end
            return total;
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Task as the dispatcher hands it to a lane
    // ----------------------------------------------------------------------
    class lane_task;
        bit         probe;
        bit         half;
        bit         epoch;
        int         len_a;
        int         len_b;
        bit [1:0]   slot;
        bit [31:0]  base;
        vertex_id_t list_a[$];
        vertex_id_t list_b[$];

        // A list of more than 512 IDs is refused, so nothing of it is staged
        function bit refused();
            if (!probe && len_a > MAX_LIST_IDS) begin
                return 1'b1;
            end
            return len_b > MAX_LIST_IDS;
        endfunction

        function int words_a();
            if (probe || refused()) begin
                return 0;
            end
            return (len_a + WINDOW_IDS - 1) / WINDOW_IDS;
        endfunction

        function int words_b();
            if (refused()) begin
                return 0;
            end
            return (len_b + WINDOW_IDS - 1) / WINDOW_IDS;
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Expected results at the lane ports
    // ----------------------------------------------------------------------
    class lane_model;
        hub_bitmap bitmap;

        function new(hub_bitmap cache_bitmap);
            bitmap = cache_bitmap;
        endfunction

        // IDs common to two strictly increasing lists
        static function int merge_count(const ref vertex_id_t a[$], const ref vertex_id_t b[$]);
            int i     = 0;
            int j     = 0;
            int count = 0;
            while (i < a.size() && j < b.size()) begin
                if (a[i] == b[j]) begin
                    count++;
                    i++;
                    j++;
                end else if (a[i] < b[j]) begin
                    i++;
                end else begin
                    j++;
                end
            end
            return count;
        endfunction

        // Bit index modulo 2^32; only the first 64K indices are probed
        static function bit in_range(vertex_id_t id, bit [31:0] base, output bit [15:0] index);
            bit [31:0] offset;
            offset = id - base;
            index  = offset[15:0];
            return offset[31:16] == 16'd0;
        endfunction

        // Requests of a probe task, in the order the lane must send them
        static function void probe_requests(lane_task t, ref probe_request_t requests[$]);
            probe_request_t request;
            bit [15:0]      index;
            requests.delete();
            if (!t.probe || t.refused()) begin
                return;
            end
            foreach (t.list_b[k]) begin
                if (in_range(t.list_b[k], t.base, index)) begin
                    request.slot  = t.slot;
                    request.index = index;
                    requests.push_back(request);
                end
            end
        endfunction

        function void expected_result(lane_task t, output int count, output bit error);
            probe_request_t requests[$];
            error = t.refused();
            count = 0;
            if (error) begin
                return;
            end
            if (!t.probe) begin
                count = merge_count(t.list_a, t.list_b);
                return;
            end
            probe_requests(t, requests);
            foreach (requests[k]) begin
                count += int'(bitmap.hit(requests[k].slot, requests[k].index));
            end
        endfunction

        // Window reads of a merge, ceil(la/8) + ceil(lb/8)
        static function int merge_windows(int len_a, int len_b);
            return (len_a + WINDOW_IDS - 1) / WINDOW_IDS + (len_b + WINDOW_IDS - 1) / WINDOW_IDS;
        endfunction

        // Latest count_valid edge after task_valid for a merge on an idle lane
        static function int merge_cycle_bound(int len_a, int len_b);
            return merge_windows(len_a, len_b) + MERGE_FIXED_CYCLES;
        endfunction
    endclass

    // ----------------------------------------------------------------------
    // Request credits of one lane
    // ----------------------------------------------------------------------
    // A credit seen at the pin on edge n can cover a request launched on
    // edge n+1 at the earliest, because both ports are registered.
    class credit_ledger;
        int requests;
        int credits_returned;
        int recent_edges[$];

        function new();
            reset();
        endfunction

        function void reset();
            requests         = 0;
            credits_returned = 0;
            recent_edges.delete();
        endfunction

        function int outstanding();
            return requests - credits_returned;
        endfunction

        // Credits sampled at or before an edge of the last few cycles
        function int credits_by(int sample_edge);
            int later = 0;
            foreach (recent_edges[k]) begin
                later += int'(recent_edges[k] > sample_edge);
            end
            return credits_returned - later;
        endfunction

        // Credits the lane held before launching a request on this edge
        function int held_at(int launch_edge);
            return PROBE_CREDITS + credits_by(launch_edge - 1) - requests;
        endfunction

        // False when a request launched on this edge exceeds the credits held
        function bit take_request(int launch_edge);
            bit covered;
            covered = held_at(launch_edge) > 0;
            requests++;
            return covered;
        endfunction

        // The edge at which the lane samples the credit pin high
        function void give_credit(int sample_edge);
            credits_returned++;
            recent_edges.push_back(sample_edge);
            if (recent_edges.size() > 8) begin
                void'(recent_edges.pop_front());
            end
        endfunction
    endclass

endpackage
