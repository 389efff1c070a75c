// ==========================================================================
// sie_engine_model_pkg.sv: reference model of the engine at its streams
// ==========================================================================

package sie_engine_model_pkg;

    // ======================================================================
    // Encodings
    // ======================================================================

    localparam int unsigned PACKET_TASK  = 1;
    localparam int unsigned PACKET_FILL  = 2;
    localparam int unsigned PACKET_WRITE = 3;
    localparam int unsigned PACKET_READ  = 4;
    localparam int unsigned PACKET_FLUSH = 5;

    localparam int unsigned CODE_UNKNOWN_TYPE    = 1;
    localparam int unsigned CODE_ENDS_EARLY      = 2;
    localparam int unsigned CODE_RUNS_LONG       = 3;
    localparam int unsigned CODE_UNKNOWN_ADDRESS = 4;
    localparam int unsigned CODE_READ_ONLY       = 5;

    localparam logic [1:0] KIND_TOTAL = 2'd0;
    localparam logic [1:0] KIND_READ  = 2'd1;
    localparam logic [1:0] KIND_ERROR = 2'd2;

    localparam logic [7:0] ADDRESS_THRESHOLD  = 8'h00;
    localparam logic [7:0] ADDRESS_RANGE_BASE = 8'h01;
    localparam logic [7:0] ADDRESS_SLOT_HUB0  = 8'h04;
    localparam logic [7:0] ADDRESS_SLOT_HUB3  = 8'h07;
    localparam logic [7:0] ADDRESS_SLOT_VALID = 8'h08;
    localparam logic [7:0] ADDRESS_EPOCH      = 8'h09;
    localparam logic [7:0] ADDRESS_REVISION   = 8'h0A;

    // Major release in bits 15:8, minor release in bits 7:0
    localparam logic [31:0] REVISION_VALUE = 32'h0000_0105;

    localparam int unsigned LIST_LIMIT  = 512;
    localparam int unsigned FILL_BEATS  = 256;
    localparam int unsigned RANGE_BITS  = 65536;

    // Beats that the engine can still hold unread when a fabric reset clears
    // the stream FIFO: the input register, 64 FIFO entries, a read in flight
    // and the beat taken at the first fabric edge of the reset, with margin.
    localparam int unsigned UNREAD_WINDOW = 72;

    typedef struct packed {
        logic [255:0] data;
        logic         last;
    } beat_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [63:0] data;
    } message_t;

    // One expected message. Messages of one packet share a packet number and
    // may leave in any order among themselves.
    typedef struct {
        message_t    message;
        bit          optional;
        int unsigned packet;
    } expect_t;

    typedef enum int {
        PARSE_HEADER,
        PARSE_BODY,
        PARSE_LONG,
        PARSE_UNKNOWN
    } parse_t;

    typedef enum int {
        TAKE_MATCH,
        TAKE_WAIT,
        TAKE_MISMATCH
    } take_t;

    // ======================================================================
    // Messages
    // ======================================================================

    function automatic message_t total_message(logic [7:0] epoch, logic [47:0] sum, bit error);
        message_t message;
        message.kind = KIND_TOTAL;
        message.data = {error, 7'd0, epoch, sum};
        return message;
    endfunction

    function automatic message_t read_message(logic [7:0] address, logic [31:0] value, bit unknown);
        message_t message;
        message.kind = KIND_READ;
        message.data = {unknown, 23'd0, address, value};
        return message;
    endfunction

    // An error report carries the epoch of its packet in bits 15:8
    function automatic message_t error_message(int unsigned code, int unsigned packet_type,
                                               logic [7:0] epoch);
        logic [3:0] code_field;
        logic [3:0] type_field;
        message_t   message;
        code_field   = code[3:0];
        type_field   = packet_type[3:0];
        message.kind = KIND_ERROR;
        message.data = {48'd0, epoch, type_field, code_field};
        return message;
    endfunction

    function automatic string describe(message_t message);
        string text;
        case (message.kind)
            KIND_TOTAL: text = $sformatf("total epoch %0d sum %0d error %0d",
                                         message.data[55:48], message.data[47:0], message.data[63]);
            KIND_READ:  text = $sformatf("read-back address 0x%02h value 0x%08h unknown %0d",
                                         message.data[39:32], message.data[31:0], message.data[63]);
            KIND_ERROR: text = $sformatf("error report code %0d type %0d epoch %0d",
                                         message.data[3:0], message.data[7:4], message.data[15:8]);
            default:    text = "unknown kind";
        endcase
        return $sformatf("%s (tuser %0d tdata %016h)", text, message.kind, message.data);
    endfunction

    function automatic int unsigned beats_of(int unsigned ids);
        return (ids + 7) / 8;
    endfunction

    // ======================================================================
    // Hub bitmap
    // ======================================================================

    // A fill always builds a new bitmap, so copies of the model share the
    // finished ones.
    class sie_bitmap;
        static int unsigned created = 0;
        int unsigned        serial;
        bit [255:0]         words [256];

        function new();
            created++;
            serial = created;
            foreach (words[k]) begin
                words[k] = '0;
            end
        endfunction

        function sie_bitmap copy();
            sie_bitmap duplicate = new();
            duplicate.words = words;
            return duplicate;
        endfunction

        function bit hit(logic [15:0] index);
            return words[index[15:8]][index[7:0]];
        endfunction
    endclass

    // ======================================================================
    // Engine model
    // ======================================================================

    // Packets take effect one after another in stream order. That is exact
    // at the ports, because a fill, a range base write and a slot table
    // write each wait for the tasks before them that they would disturb, and
    // every message keeps packet order.
    class sie_engine_model;

        // registers
        logic [9:0]  threshold;
        logic [31:0] range_base;
        logic [31:0] slot_hub [4];
        logic [3:0]  slot_valid;
        sie_bitmap   bitmap [4];

        // open epoch, and the epoch of the packet in progress
        logic [7:0]  epoch;
        logic [7:0]  packet_epoch;
        logic [47:0] epoch_sum;
        bit          epoch_error;

        // messages still to be seen, and observed messages consumed
        expect_t     expected [$];
        int unsigned matched;
        int unsigned packets;

        // packet in progress
        parse_t      state;
        int unsigned packet_type;
        int unsigned beats_expected;
        int unsigned beats_seen;
        bit          hub;
        logic [31:0] vertex_u;
        int unsigned length_a;
        int unsigned length_b;
        logic [31:0] list_a [$];
        logic [31:0] list_b [$];
        bit          task_error;
        int          task_slot;
        int unsigned fill_slot;
        sie_bitmap   fill_bitmap;
        logic [255:0] header_data;

        function new();
            foreach (bitmap[s]) begin
                bitmap[s] = null;
            end
            fill_bitmap   = null;
            reset_core();
        endfunction

        // ------------------------------------------------------------------
        // Resets
        // ------------------------------------------------------------------

        // rst_core_n: registers, slot valid bits and epochs restart, nothing
        // pending survives, the bitmap contents stay but are invalid.
        function void reset_core();
            threshold   = 10'd512;
            range_base  = '0;
            foreach (slot_hub[s]) begin
                slot_hub[s] = '0;
            end
            slot_valid  = '0;
            epoch       = '0;
            packet_epoch = '0;
            epoch_sum   = '0;
            epoch_error = 1'b0;
            expected.delete();
            matched     = 0;
            packets     = 0;
            state       = PARSE_HEADER;
            list_a.delete();
            list_b.delete();
        endfunction

        // A fabric-caused FIFO clear that cuts the stream after the beats
        // given so far. A task not fully staged is counted with the error
        // flag, a cut fill leaves its slot invalid. The specification names
        // no error report for such a cut, so the report that the packet
        // would draw on an early end is accepted but not required. The
        // report of a packet that runs long or has an unknown type may go out
        // before its fetch_tlast, so once the packet is cut it is accepted
        // but no longer required.
        function void abort_packet();
            case (state)
                PARSE_BODY: begin
                    if (packet_type == PACKET_TASK) begin
                        count_task(0, 1'b1);
                    end
                    add(error_message(CODE_ENDS_EARLY, packet_type, packet_epoch), 1'b1);
                end
                PARSE_LONG: begin
                    release_report(error_message(CODE_RUNS_LONG, packet_type, packet_epoch));
                end
                PARSE_UNKNOWN: begin
                    release_report(error_message(CODE_UNKNOWN_TYPE, packet_type, packet_epoch));
                end
                default: begin
                end
            endcase
            state = PARSE_HEADER;
            list_a.delete();
            list_b.delete();
        endfunction

        function void release_report(message_t report);
            foreach (expected[k]) begin
                if (expected[k].packet == packets && expected[k].message == report) begin
                    expected[k].optional = 1'b1;
                end
            end
        endfunction

        // ------------------------------------------------------------------
        // Stream
        // ------------------------------------------------------------------

        // A packet's reports carry the epoch that is open at its header: the
        // flushes before it, modulo 256. A flush that runs long reports in
        // the epoch that it closes.
        function void push_beat(beat_t beat);
            case (state)
                PARSE_HEADER: begin
                    packets++;
                    packet_epoch = epoch;
                    start_packet(beat.data);
                    beats_seen = 1;
                    if (!known_type(packet_type)) begin
                        add(error_message(CODE_UNKNOWN_TYPE, packet_type, packet_epoch), 1'b0);
                        state = beat.last ? PARSE_HEADER : PARSE_UNKNOWN;
                    end else begin
                        close_or_continue(beat.last);
                    end
                end
                PARSE_BODY: begin
                    take_body(beat.data);
                    beats_seen++;
                    close_or_continue(beat.last);
                end
                default: begin
                    if (beat.last) begin
                        state = PARSE_HEADER;
                    end
                end
            endcase
        endfunction

        function bit known_type(int unsigned kind);
            return kind >= PACKET_TASK && kind <= PACKET_FLUSH;
        endfunction

        function void close_or_continue(bit last);
            if (beats_seen == beats_expected) begin
                finish_packet();
                state = PARSE_HEADER;
                if (!last) begin
                    add(error_message(CODE_RUNS_LONG, packet_type, packet_epoch), 1'b0);
                    state = PARSE_LONG;
                end
            end else if (last) begin
                cut_packet();
                state = PARSE_HEADER;
            end else begin
                state = PARSE_BODY;
            end
        endfunction

        function void start_packet(logic [255:0] data);
            packet_type    = int'(data[3:0]);
            hub            = data[4];
            beats_expected = 1;
            case (packet_type)
                PACKET_TASK: begin
                    vertex_u   = data[63:32];
                    length_a   = int'(data[111:96]);
                    length_b   = int'(data[143:128]);
                    list_a.delete();
                    list_b.delete();
                    task_slot  = -1;
                    task_error = 1'b0;
                    if (hub) begin
                        beats_expected = 1 + beats_of(length_b);
                        if (length_b > threshold) begin
                            task_error = 1'b1;
                        end
                        task_slot = find_slot(vertex_u);
                        if (task_slot < 0) begin
                            task_error = 1'b1;
                        end
                    end else begin
                        beats_expected = 1 + beats_of(length_a) + beats_of(length_b);
                        if (length_a > threshold || length_b > threshold) begin
                            task_error = 1'b1;
                        end
                    end
                end
                PACKET_FILL: begin
                    fill_slot             = int'(data[33:32]);
                    slot_valid[fill_slot] = 1'b0;
                    fill_bitmap           = new();
                    beats_expected        = 1 + FILL_BEATS;
                end
                default: begin
                end
            endcase
            header_data = data;
        endfunction

        function int find_slot(logic [31:0] vertex);
            for (int s = 0; s < 4; s++) begin
                if (slot_valid[s] && slot_hub[s] == vertex) begin
                    return s;
                end
            end
            return -1;
        endfunction

        // Unused words of a list's last beat are ignored. Lists of an
        // errored task are dropped unread.
        function void take_body(logic [255:0] data);
            int unsigned body_beat;
            body_beat = beats_seen - 1;
            case (packet_type)
                PACKET_TASK: begin
                    if (!task_error) begin
                        for (int w = 0; w < 8; w++) begin
                            if (!hub && body_beat < beats_of(length_a)) begin
                                if (list_a.size() < length_a) begin
                                    list_a.push_back(data[32*w +: 32]);
                                end
                            end else if (list_b.size() < length_b) begin
                                list_b.push_back(data[32*w +: 32]);
                            end
                        end
                    end
                end
                PACKET_FILL: begin
                    fill_bitmap.words[body_beat] = data;
                end
                default: begin
                end
            endcase
        endfunction

        function void finish_packet();
            case (packet_type)
                PACKET_TASK: begin
                    if (task_error) begin
                        count_task(0, 1'b1);
                    end else if (hub) begin
                        count_task(probe_count(), 1'b0);
                    end else begin
                        count_task(merge_count(), 1'b0);
                    end
                    list_a.delete();
                    list_b.delete();
                end
                PACKET_FILL: begin
                    bitmap[fill_slot]     = fill_bitmap;
                    slot_valid[fill_slot] = 1'b1;
                    fill_bitmap           = null;
                end
                PACKET_WRITE: begin
                    write_register(header_data[39:32], header_data[95:64]);
                end
                PACKET_READ: begin
                    read_register(header_data[39:32]);
                end
                PACKET_FLUSH: begin
                    add(total_message(epoch, epoch_sum, epoch_error), 1'b0);
                    epoch       = epoch + 8'd1;
                    epoch_sum   = '0;
                    epoch_error = 1'b0;
                end
                default: begin
                end
            endcase
        endfunction

        // fetch_tlast came early
        function void cut_packet();
            if (packet_type == PACKET_TASK) begin
                count_task(0, 1'b1);
            end
            add(error_message(CODE_ENDS_EARLY, packet_type, packet_epoch), 1'b0);
            list_a.delete();
            list_b.delete();
        endfunction

        function void count_task(int unsigned count, bit error);
            epoch_sum   = epoch_sum + 48'(count);
            epoch_error = epoch_error | error;
        endfunction

        function int unsigned merge_count();
            int unsigned count;
            int          a;
            int          b;
            count = 0;
            a     = 0;
            b     = 0;
            while (a < list_a.size() && b < list_b.size()) begin
                if (list_a[a] == list_b[b]) begin
                    count++;
                    a++;
                    b++;
                end else if (list_a[a] < list_b[b]) begin
                    a++;
                end else begin
                    b++;
                end
            end
            return count;
        endfunction

        function int unsigned probe_count();
            int unsigned count;
            logic [31:0] index;
            count = 0;
            foreach (list_b[k]) begin
                index = list_b[k] - range_base;
                if (index < RANGE_BITS && bitmap[task_slot].hit(index[15:0])) begin
                    count++;
                end
            end
            return count;
        endfunction

        // ------------------------------------------------------------------
        // Registers
        // ------------------------------------------------------------------

        // A threshold write compares the whole data word with 512. A write
        // to a read-only register changes nothing and draws a code 5 report.
        function void write_register(logic [7:0] address, logic [31:0] data);
            if (address == ADDRESS_THRESHOLD) begin
                threshold = (data > 32'd512) ? 10'd512 : data[9:0];
            end else if (address == ADDRESS_RANGE_BASE) begin
                range_base = data;
                slot_valid = '0;
            end else if (address >= ADDRESS_SLOT_HUB0 && address <= ADDRESS_SLOT_HUB3) begin
                slot_hub[address[1:0]]   = data;
                slot_valid[address[1:0]] = 1'b0;
            end else if (address == ADDRESS_SLOT_VALID || address == ADDRESS_EPOCH
                         || address == ADDRESS_REVISION) begin
                add(error_message(CODE_READ_ONLY, PACKET_WRITE, packet_epoch), 1'b0);
            end else begin
                add(error_message(CODE_UNKNOWN_ADDRESS, PACKET_WRITE, packet_epoch), 1'b0);
            end
        endfunction

        function void read_register(logic [7:0] address);
            logic [31:0] value;
            bit          unknown;
            value   = '0;
            unknown = 1'b0;
            if (address == ADDRESS_THRESHOLD) begin
                value = {22'd0, threshold};
            end else if (address == ADDRESS_RANGE_BASE) begin
                value = range_base;
            end else if (address >= ADDRESS_SLOT_HUB0 && address <= ADDRESS_SLOT_HUB3) begin
                value = slot_hub[address[1:0]];
            end else if (address == ADDRESS_SLOT_VALID) begin
                value = {28'd0, slot_valid};
            end else if (address == ADDRESS_EPOCH) begin
                value = {24'd0, epoch};
            end else if (address == ADDRESS_REVISION) begin
                value = REVISION_VALUE;
            end else begin
                unknown = 1'b1;
            end
            add(read_message(address, value, unknown), 1'b0);
        endfunction

        // ------------------------------------------------------------------
        // Expected messages
        // ------------------------------------------------------------------

        function void add(message_t message, bit optional);
            expect_t entry;
            entry.message  = message;
            entry.optional = optional;
            entry.packet   = packets;
            expected.push_back(entry);
        endfunction

        // Match one observed message against the oldest packet's messages.
        // A packet whose remaining messages are all optional is passed over.
        function take_t take(message_t message, bit settled, output string why);
            int unsigned packet;
            int          required;
            why = "";
            forever begin
                if (expected.size() == 0) begin
                    if (settled) begin
                        why = $sformatf("no message expected, seen %s", describe(message));
                        return TAKE_MISMATCH;
                    end
                    return TAKE_WAIT;
                end
                packet   = expected[0].packet;
                required = -1;
                for (int k = 0; k < expected.size() && expected[k].packet == packet; k++) begin
                    if (expected[k].message == message) begin
                        expected.delete(k);
                        return TAKE_MATCH;
                    end
                    if (!expected[k].optional && required < 0) begin
                        required = k;
                    end
                end
                if (required >= 0) begin
                    why = $sformatf("expected %s, seen %s",
                                    describe(expected[required].message), describe(message));
                    return TAKE_MISMATCH;
                end
                while (expected.size() > 0 && expected[0].packet == packet) begin
                    void'(expected.pop_front());
                end
            end
        endfunction

        function int unsigned required_left();
            int unsigned count;
            count = 0;
            foreach (expected[k]) begin
                if (!expected[k].optional) begin
                    count++;
                end
            end
            return count;
        endfunction

        function string next_required();
            foreach (expected[k]) begin
                if (!expected[k].optional) begin
                    return describe(expected[k].message);
                end
            end
            return "none";
        endfunction

        // ------------------------------------------------------------------
        // Copies
        // ------------------------------------------------------------------

        function sie_engine_model clone();
            sie_engine_model duplicate = new();
            duplicate.threshold      = threshold;
            duplicate.range_base     = range_base;
            duplicate.slot_hub       = slot_hub;
            duplicate.slot_valid     = slot_valid;
            duplicate.bitmap         = bitmap;
            duplicate.epoch          = epoch;
            duplicate.packet_epoch   = packet_epoch;
            duplicate.epoch_sum      = epoch_sum;
            duplicate.epoch_error    = epoch_error;
            duplicate.expected       = expected;
            duplicate.matched        = matched;
            duplicate.packets        = packets;
            duplicate.state          = state;
            duplicate.packet_type    = packet_type;
            duplicate.beats_expected = beats_expected;
            duplicate.beats_seen     = beats_seen;
            duplicate.hub            = hub;
            duplicate.vertex_u       = vertex_u;
            duplicate.length_a       = length_a;
            duplicate.length_b       = length_b;
            duplicate.list_a         = list_a;
            duplicate.list_b         = list_b;
            duplicate.task_error     = task_error;
            duplicate.task_slot      = task_slot;
            duplicate.fill_slot      = fill_slot;
            duplicate.header_data    = header_data;
            if (fill_bitmap != null) begin
                duplicate.fill_bitmap = fill_bitmap.copy();
            end
            return duplicate;
        endfunction

        // Everything that decides later messages, for merging equal copies
        // (only taken between packets)
        function string signature();
            string text;
            text = $sformatf("%0d %h %h %h %h %h %h %h|%h %h %0d|%0d|",
                             threshold, range_base, slot_hub[0], slot_hub[1], slot_hub[2],
                             slot_hub[3], slot_valid, epoch, epoch_sum, epoch_error, matched,
                             state);
            for (int s = 0; s < 4; s++) begin
                if (slot_valid[s]) begin
                    text = {text, $sformatf("%0d ", bitmap[s].serial)};
                end
            end
            foreach (expected[k]) begin
                text = {text, $sformatf("%h%0d/%0d ", expected[k].message,
                                        expected[k].optional, packets - expected[k].packet)};
            end
            return text;
        endfunction

    endclass

    // ======================================================================
    // Tracker
    // ======================================================================

    // Follows the engine through resets. Beats reach the models only once
    // they are more than UNREAD_WINDOW beats old, because a fabric reset can
    // still drop them. A fabric reset splits the model into one copy for
    // each number of those beats that the core may have read, and the
    // observed messages then rule copies out. A core reset keeps nothing:
    // the messages seen before it must be a prefix of a surviving copy's.
    class sie_engine_tracker;
        sie_engine_model candidates [$];
        message_t        observed [$];
        beat_t           pending [$];
        int unsigned     window;
        bit              failed;
        string           failure;
        int unsigned     most_candidates;

        function new(int unsigned unread_window = UNREAD_WINDOW);
            sie_engine_model first = new();
            candidates.push_back(first);
            window          = unread_window;
            failed          = 1'b0;
            failure         = "";
            most_candidates = 1;
        endfunction

        function void push_beat(beat_t beat);
            pending.push_back(beat);
            while (pending.size() > window) begin
                feed(pending.pop_front());
            end
            match();
        endfunction

        function void feed(beat_t beat);
            foreach (candidates[c]) begin
                candidates[c].push_beat(beat);
            end
        endfunction

        // Give the models every beat; only safe while no fabric reset can
        // come before the engine has read them.
        function void settle();
            while (pending.size() > 0) begin
                feed(pending.pop_front());
            end
            match();
        endfunction

        function void observe(message_t message);
            observed.push_back(message);
            match();
        endfunction

        function void match();
            sie_engine_model alive [$];
            string           why;
            string           best_why;
            int unsigned     best_matched;
            take_t           result;
            bit              dead;
            if (failed) begin
                return;
            end
            best_why     = "";
            best_matched = 0;
            foreach (candidates[c]) begin
                dead = 1'b0;
                while (candidates[c].matched < observed.size()) begin
                    result = candidates[c].take(observed[candidates[c].matched],
                                                pending.size() == 0, why);
                    if (result == TAKE_WAIT) begin
                        break;
                    end
                    if (result == TAKE_MISMATCH) begin
                        dead = 1'b1;
                        if (best_why == "" || candidates[c].matched >= best_matched) begin
                            best_why     = $sformatf("message %0d after the last core reset: %s",
                                                     candidates[c].matched, why);
                            best_matched = candidates[c].matched;
                        end
                        break;
                    end
                    candidates[c].matched++;
                end
                if (!dead) begin
                    alive.push_back(candidates[c]);
                end
            end
            if (alive.size() == 0) begin
                failed  = 1'b1;
                failure = candidates.size() > 1
                        ? $sformatf("%s (none of %0d fabric reset outcomes fits)",
                                    best_why, candidates.size())
                        : best_why;
                return;
            end
            candidates = alive;
        endfunction

        // rst_core_n, once the result port is in reset
        function void core_reset();
            sie_engine_model fresh;
            sie_engine_model alive [$];
            while (pending.size() > 0) begin
                feed(pending.pop_front());
            end
            match();
            if (failed) begin
                return;
            end
            foreach (candidates[c]) begin
                if (candidates[c].matched == observed.size()) begin
                    alive.push_back(candidates[c]);
                end
            end
            if (alive.size() == 0) begin
                failed  = 1'b1;
                failure = $sformatf("message %0d before a core reset was never expected: %s",
                                    candidates[0].matched,
                                    describe(observed[candidates[0].matched]));
                return;
            end
            fresh = new();
            candidates.delete();
            candidates.push_back(fresh);
            observed.delete();
        endfunction

        // rst_n of the fetch engine and the fabric domain, after the last
        // beat that the port could take
        function void fabric_reset();
            sie_engine_model next [$];
            sie_engine_model runner;
            sie_engine_model cut;
            bit              known [string];
            string           key;
            if (failed) begin
                return;
            end
            foreach (candidates[c]) begin
                runner = candidates[c].clone();
                for (int p = 0; p <= pending.size(); p++) begin
                    cut = runner.clone();
                    cut.abort_packet();
                    key = cut.signature();
                    if (!known.exists(key)) begin
                        known[key] = 1'b1;
                        next.push_back(cut);
                    end
                    if (p < pending.size()) begin
                        runner.push_beat(pending[p]);
                    end
                end
            end
            pending.delete();
            candidates = next;
            if (candidates.size() > most_candidates) begin
                most_candidates = candidates.size();
            end
            match();
        endfunction

        // Every expected message seen by some copy
        function bit complete();
            if (pending.size() != 0) begin
                return 1'b0;
            end
            foreach (candidates[c]) begin
                if (candidates[c].matched == observed.size() && candidates[c].required_left() == 0) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction

        function string waiting_for();
            string text;
            text = "";
            foreach (candidates[c]) begin
                if (c < 3) begin
                    text = {text, $sformatf("[outcome %0d: %0d messages missing, next %s] ", c,
                                            candidates[c].required_left(),
                                            candidates[c].next_required())};
                end
            end
            return text;
        endfunction

        function int unsigned outcomes();
            return candidates.size();
        endfunction

    endclass

endpackage
