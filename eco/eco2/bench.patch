ECO 2 of release 1.5: the top bench and reference model with the epoch in
bits 15:8 of error reports and REVISION at 0x0000_0105, and their tests.

--- a/model/sie_engine_model_pkg.sv
+++ b/model/sie_engine_model_pkg.sv
@@ -33,7 +33,7 @@
     localparam logic [7:0] ADDRESS_REVISION   = 8'h0A;
 
     // Major release in bits 15:8, minor release in bits 7:0
-    localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0105;
 
     localparam int unsigned LIST_LIMIT  = 512;
     localparam int unsigned FILL_BEATS  = 256;
@@ -93,14 +93,16 @@
         return message;
     endfunction
 
-    function automatic message_t error_message(int unsigned code, int unsigned packet_type);
+    // An error report carries the epoch of its packet in bits 15:8
+    function automatic message_t error_message(int unsigned code, int unsigned packet_type,
+                                               logic [7:0] epoch);
         logic [3:0] code_field;
         logic [3:0] type_field;
         message_t   message;
         code_field   = code[3:0];
         type_field   = packet_type[3:0];
         message.kind = KIND_ERROR;
-        message.data = {56'd0, type_field, code_field};
+        message.data = {48'd0, epoch, type_field, code_field};
         return message;
     endfunction
 
@@ -111,8 +113,8 @@
                                          message.data[55:48], message.data[47:0], message.data[63]);
             KIND_READ:  text = $sformatf("read-back address 0x%02h value 0x%08h unknown %0d",
                                          message.data[39:32], message.data[31:0], message.data[63]);
-            KIND_ERROR: text = $sformatf("error report code %0d type %0d",
-                                         message.data[3:0], message.data[7:4]);
+            KIND_ERROR: text = $sformatf("error report code %0d type %0d epoch %0d",
+                                         message.data[3:0], message.data[7:4], message.data[15:8]);
             default:    text = "unknown kind";
         endcase
         return $sformatf("%s (tuser %0d tdata %016h)", text, message.kind, message.data);
@@ -169,8 +171,9 @@
         logic [3:0]  slot_valid;
         sie_bitmap   bitmap [4];
 
-        // open epoch
+        // open epoch, and the epoch of the packet in progress
         logic [7:0]  epoch;
+        logic [7:0]  packet_epoch;
         logic [47:0] epoch_sum;
         bit          epoch_error;
 
@@ -218,6 +221,7 @@
             end
             slot_valid  = '0;
             epoch       = '0;
+            packet_epoch = '0;
             epoch_sum   = '0;
             epoch_error = 1'b0;
             expected.delete();
@@ -242,13 +246,13 @@
                     if (packet_type == PACKET_TASK) begin
                         count_task(0, 1'b1);
                     end
-                    add(error_message(CODE_ENDS_EARLY, packet_type), 1'b1);
+                    add(error_message(CODE_ENDS_EARLY, packet_type, packet_epoch), 1'b1);
                 end
                 PARSE_LONG: begin
-                    release_report(error_message(CODE_RUNS_LONG, packet_type));
+                    release_report(error_message(CODE_RUNS_LONG, packet_type, packet_epoch));
                 end
                 PARSE_UNKNOWN: begin
-                    release_report(error_message(CODE_UNKNOWN_TYPE, packet_type));
+                    release_report(error_message(CODE_UNKNOWN_TYPE, packet_type, packet_epoch));
                 end
                 default: begin
                 end
@@ -270,14 +274,18 @@
         // Stream
         // ------------------------------------------------------------------
 
+        // A packet's reports carry the epoch that is open at its header: the
+        // flushes before it, modulo 256. A flush that runs long reports in
+        // the epoch that it closes.
         function void push_beat(beat_t beat);
             case (state)
                 PARSE_HEADER: begin
                     packets++;
+                    packet_epoch = epoch;
                     start_packet(beat.data);
                     beats_seen = 1;
                     if (!known_type(packet_type)) begin
-                        add(error_message(CODE_UNKNOWN_TYPE, packet_type), 1'b0);
+                        add(error_message(CODE_UNKNOWN_TYPE, packet_type, packet_epoch), 1'b0);
                         state = beat.last ? PARSE_HEADER : PARSE_UNKNOWN;
                     end else begin
                         close_or_continue(beat.last);
@@ -305,7 +313,7 @@
                 finish_packet();
                 state = PARSE_HEADER;
                 if (!last) begin
-                    add(error_message(CODE_RUNS_LONG, packet_type), 1'b0);
+                    add(error_message(CODE_RUNS_LONG, packet_type, packet_epoch), 1'b0);
                     state = PARSE_LONG;
                 end
             end else if (last) begin
@@ -433,7 +441,7 @@
             if (packet_type == PACKET_TASK) begin
                 count_task(0, 1'b1);
             end
-            add(error_message(CODE_ENDS_EARLY, packet_type), 1'b0);
+            add(error_message(CODE_ENDS_EARLY, packet_type, packet_epoch), 1'b0);
             list_a.delete();
             list_b.delete();
         endfunction
@@ -494,9 +502,9 @@
                 slot_valid[address[1:0]] = 1'b0;
             end else if (address == ADDRESS_SLOT_VALID || address == ADDRESS_EPOCH
                          || address == ADDRESS_REVISION) begin
-                add(error_message(CODE_READ_ONLY, PACKET_WRITE), 1'b0);
+                add(error_message(CODE_READ_ONLY, PACKET_WRITE, packet_epoch), 1'b0);
             end else begin
-                add(error_message(CODE_UNKNOWN_ADDRESS, PACKET_WRITE), 1'b0);
+                add(error_message(CODE_UNKNOWN_ADDRESS, PACKET_WRITE, packet_epoch), 1'b0);
             end
         endfunction
 
@@ -603,6 +611,7 @@
             duplicate.slot_valid     = slot_valid;
             duplicate.bitmap         = bitmap;
             duplicate.epoch          = epoch;
+            duplicate.packet_epoch   = packet_epoch;
             duplicate.epoch_sum      = epoch_sum;
             duplicate.epoch_error    = epoch_error;
             duplicate.expected       = expected;
--- a/tb/sie_top_tb.sv
+++ b/tb/sie_top_tb.sv
@@ -138,6 +138,13 @@
     // own, so that the random traffic keeps the sequence of release 1.2
     int              map_seed             = 1;
 
+    // Release 1.5: the flush bursts of the random runs draw from a generator
+    // of their own too. The epoch test counts the flushes that it sends, and
+    // can make the first access after a reset a write.
+    int              epoch_seed           = 1;
+    logic [7:0]      open_epoch_sent      = '0;
+    bit              first_access_write   = 1'b0;
+
     // slot contents as sent, and totals worked out by the bench
     logic [31:0]     range_base_value = '0;
     logic [31:0]     slot_hub_value [4];
@@ -538,6 +545,22 @@
             return packet;
         endfunction
 
+        // One to 48 flushes whose header bits come from epoch_seed alone
+        static function packet_t flush_burst();
+            packet_t      packet;
+            logic [255:0] data;
+            int           count;
+            count = $dist_uniform(epoch_seed, 1, 48);
+            for (int k = 0; k < count; k++) begin
+                for (int w = 0; w < 8; w++) begin
+                    data[32*w +: 32] = $random(epoch_seed);
+                end
+                data[3:0] = 4'(PACKET_FLUSH);
+                packet.push_back({data, 1'b1});
+            end
+            return packet;
+        endfunction
+
         static function packet_t unknown_packet(int unsigned kind, int unsigned beats);
             packet_t packet;
             packet.push_back({header_word(kind, spare_flag()), beats == 1});
@@ -806,6 +829,56 @@
             end
         endfunction
 
+        static function int report_after(int unsigned mark, int unsigned which);
+            int unsigned found;
+            found = 0;
+            for (int k = mark; k < seen_log.size(); k++) begin
+                if (seen_log[k].kind == KIND_ERROR) begin
+                    if (found == which) begin
+                        return k;
+                    end
+                    found++;
+                end
+            end
+            return -1;
+        endfunction
+
+        static function int total_of_epoch(int unsigned mark, logic [7:0] epoch);
+            for (int k = mark; k < seen_log.size(); k++) begin
+                if (seen_log[k].kind == KIND_TOTAL && seen_log[k].data[55:48] == epoch) begin
+                    return k;
+                end
+            end
+            return -1;
+        endfunction
+
+        // Error reports seen since mark, in order, against the codes, packet
+        // types and epochs given
+        static function void expect_epoch_reports(int unsigned mark, int unsigned codes [$],
+                                                  int unsigned types [$], logic [7:0] epochs [$],
+                                                  string what);
+            int unsigned found;
+            found = 0;
+            for (int k = mark; k < seen_log.size(); k++) begin
+                if (seen_log[k].kind == KIND_ERROR) begin
+                    if (found >= codes.size()) begin
+                        fail($sformatf("%s: report %0d not expected, seen %s", what, found,
+                                       describe(seen_log[k])));
+                    end else if (seen_log[k].data[3:0] != 4'(codes[found])
+                                 || seen_log[k].data[7:4] != 4'(types[found])
+                                 || seen_log[k].data[15:8] != epochs[found]) begin
+                        fail($sformatf("%s: report %0d expected code %0d type %0d epoch %0d, seen %s", what,
+                                       found, codes[found], types[found], epochs[found],
+                                       describe(seen_log[k])));
+                    end
+                    found++;
+                end
+            end
+            if (found != codes.size()) begin
+                fail($sformatf("%s: %0d reports seen, %0d expected", what, found, codes.size()));
+            end
+        endfunction
+
         // ==================================================================
         // Slots
         // ==================================================================
@@ -2164,6 +2237,9 @@
                 end
                 for (int k = 0; k < 40; k++) begin
                     send(random_packet(2, 64));
+                    if ($dist_uniform(epoch_seed, 0, 99) < 15) begin
+                        send(flush_burst());
+                    end
                 end
                 if (kind != 0) begin
                     wait_reset(reset_count + 1);
@@ -2174,6 +2250,216 @@
                 send_sync_reads();
                 drain(current_section);
             end
+            note($sformatf("error reports seen in %0d epochs", report_epochs()));
+        endtask
+
+        static function int unsigned report_epochs();
+            bit          reached [logic [7:0]];
+            foreach (seen_log[k]) begin
+                if (seen_log[k].kind == KIND_ERROR) begin
+                    reached[seen_log[k].data[15:8]] = 1'b1;
+                end
+            end
+            return reached.num();
+        endfunction
+
+        // ==================================================================
+        // Test: epoch numbers in error reports
+        // ==================================================================
+
+        static task flush_to(logic [7:0] target);
+            while (open_epoch_sent != target) begin
+                send(flush_packet());
+                open_epoch_sent++;
+            end
+        endtask
+
+        // A report of each code in the target epoch, then a flush that runs
+        // long, which reports in the epoch that it closes and only after
+        // that epoch's total
+        static task reports_in_epoch(logic [7:0] target);
+            id_list_t    pool;
+            int unsigned mark;
+            int unsigned kind;
+            int          total;
+            int          last_report;
+            string       what;
+
+            what = $sformatf("reports in epoch %0d", target);
+            flush_to(target);
+            mark = seen_log.size();
+            kind = chance(30) ? 0 : pick(6, 15);
+            send(unknown_packet(kind, pick(1, 3)));
+            pool = id_pool(40);
+            send(reshape(merge_packet(subset(pool, 20), subset(pool, 20)), -int'(pick(1, 3))));
+            send(reshape(write_packet(ADDRESS_THRESHOLD, 32'd512), int'(pick(1, 2))));
+            send(write_packet(8'h0B, $urandom()));
+            send(write_packet(ADDRESS_SLOT_VALID, $urandom()));
+            send(read_packet(ADDRESS_EPOCH));
+            send(reshape(flush_packet(), int'(pick(1, 2))));
+            open_epoch_sent++;
+            drain(what);
+            expect_epoch_reports(mark,
+                                 '{CODE_UNKNOWN_TYPE, CODE_ENDS_EARLY, CODE_RUNS_LONG, CODE_UNKNOWN_ADDRESS,
+                                   CODE_READ_ONLY, CODE_RUNS_LONG},
+                                 '{kind, PACKET_TASK, PACKET_WRITE, PACKET_WRITE, PACKET_WRITE, PACKET_FLUSH},
+                                 '{target, target, target, target, target, target}, what);
+            total       = total_of_epoch(mark, target);
+            last_report = report_after(mark, 5);
+            if (total < 0 || total > last_report) begin
+                fail($sformatf("%s: the long flush's report left before the total of its epoch", what));
+            end
+        endtask
+
+        // A write to 0x0B in the first fabric cycle after a reset of the
+        // given kind: its code 4 report is the first message, in the epoch
+        // given
+        static task report_after_reset(string what, bit core, bit fabric, logic [7:0] epoch);
+            int unsigned mark;
+            drain($sformatf("before the %s", what));
+            mark               = seen_log.size();
+            first_access_write = 1'b1;
+            first_read_address = 8'h0B;
+            pulse_reset(core, fabric);
+            first_access_write = 1'b0;
+            first_read_address = ADDRESS_EPOCH;
+            drain(what);
+            if (seen_log.size() <= mark) begin
+                fail($sformatf("%s: no message", what));
+            end else if (seen_log[mark].kind != KIND_ERROR || seen_log[mark].data[7:0] != 8'h34
+                         || seen_log[mark].data[15:8] != epoch) begin
+                fail($sformatf("%s: expected error report code 4 type 3 epoch %0d first, seen %s", what,
+                               epoch, describe(seen_log[mark])));
+            end
+        endtask
+
+        static task test_epochs();
+            logic [7:0]  targets [11] = '{8'd0, 8'd1, 8'd2, 8'd4, 8'd8, 8'd16, 8'd32, 8'd64, 8'd128,
+                                          8'd255, 8'd0};
+            logic [31:0] hubs [4]     = '{32'h1357_2468, 32'h0000_8001, 32'h7F00_00FE, 32'h00FF_5A00};
+            id_list_t    pool;
+            int unsigned mark;
+            int unsigned kind;
+            int          total;
+            longint unsigned report_beat;
+            realtime     report_time;
+
+            drain("epochs setup");
+
+            // 0, every bit alone, 255 and across the wrap to 0
+            if (section("report codes by epoch")) begin
+                foreach (targets[k]) begin
+                    reports_in_epoch(targets[k]);
+                end
+            end
+
+            // Reports right after a flush whose total waits for a long merge
+            // leave after that total, in the next epoch, and so does the
+            // report of a long flush behind them
+            if (section("reports behind a flush")) begin
+                flush_to(8'h5A);
+                mark        = seen_log.size();
+                report_beat = beats_accepted + 64'(2 * beats_of(512) + 3);
+                kind        = pick(6, 15);
+                pool        = id_pool(1024);
+                send(merge_packet(subset(pool, 512), subset(pool, 512)));
+                send(flush_packet());
+                send(write_packet(8'h0B, $urandom()));
+                send(reshape(flush_packet(), 2));
+                send(unknown_packet(kind, 1));
+                open_epoch_sent += 2;
+                while (beats_accepted < report_beat) begin
+                    @(beat_taken);
+                end
+                report_time = last_accept_time;
+                drain("reports behind a flush");
+                total = total_of_epoch(mark, 8'h5A);
+                if (total < 0 || seen_time[total] < report_time + 50.0 * core_period) begin
+                    fail("reports behind a flush: the total was not outstanding at the report's packet");
+                end
+                expect_epoch_reports(mark, '{CODE_UNKNOWN_ADDRESS, CODE_RUNS_LONG, CODE_UNKNOWN_TYPE},
+                                     '{PACKET_WRITE, PACKET_FLUSH, kind}, '{8'h5B, 8'h5B, 8'h5C},
+                                     "reports behind a flush");
+                if (report_after(mark, 0) < total
+                    || report_after(mark, 1) < total_of_epoch(mark, 8'h5B)) begin
+                    fail("reports behind a flush: a report left before the total of the epoch before it");
+                end
+            end
+
+            // result_tready low while more reports come than the result queue
+            // holds, so that some wait for queue space, one behind a flush
+            // whose total waits too
+            if (section("reports wait for queue space")) begin
+                flush_to(8'hA5);
+                drain("flushes before the held reports");
+                mark      = seen_log.size();
+                ready_low = 1'b1;
+                send(write_packet(8'h0B, $urandom()));
+                send(write_packet(ADDRESS_EPOCH, $urandom()));
+                send(unknown_packet(0, 1));
+                send(write_packet(ADDRESS_REVISION, $urandom()));
+                send(flush_packet());
+                send(write_packet(ADDRESS_SLOT_VALID, $urandom()));
+                send(reshape(read_packet(ADDRESS_THRESHOLD), 1));
+                open_epoch_sent++;
+                wait_sent();
+                wait_core(300);
+                if (seen_log.size() != mark || result_tvalid !== 1'b1) begin
+                    fail("reports wait for queue space: a message left, or none waited, with ready low");
+                end
+                ready_low = 1'b0;
+                drain("reports wait for queue space");
+                expect_epoch_reports(mark,
+                                     '{CODE_UNKNOWN_ADDRESS, CODE_READ_ONLY, CODE_UNKNOWN_TYPE, CODE_READ_ONLY,
+                                       CODE_READ_ONLY, CODE_RUNS_LONG},
+                                     '{PACKET_WRITE, PACKET_WRITE, 0, PACKET_WRITE, PACKET_WRITE, PACKET_READ},
+                                     '{8'hA5, 8'hA5, 8'hA5, 8'hA5, 8'hA6, 8'hA6},
+                                     "reports wait for queue space");
+            end
+
+            // Every register read back in epoch 255, with values whose bits
+            // 15:8 are neither 0x00 nor 0xFF where the register allows it
+            if (section("read-backs in epoch 255")) begin
+                flush_to(8'hFF);
+                send(write_packet(ADDRESS_THRESHOLD, 32'd300));
+                send(write_packet(ADDRESS_RANGE_BASE, 32'hA5C3_0F01));
+                for (int s = 0; s < 4; s++) begin
+                    send(write_packet(ADDRESS_SLOT_HUB0 + 8'(s), hubs[s]));
+                end
+                mark = seen_log.size();
+                for (int address = 0; address < 16; address++) begin
+                    send(read_packet(8'(address)));
+                end
+                send(read_packet(8'h80));
+                send(read_packet(8'hFF));
+                drain("read-backs in epoch 255");
+                expect_read(mark, ADDRESS_THRESHOLD, 32'd300, "threshold in epoch 255");
+                expect_read(mark, ADDRESS_RANGE_BASE, 32'hA5C3_0F01, "range base in epoch 255");
+                for (int s = 0; s < 4; s++) begin
+                    expect_read(mark, ADDRESS_SLOT_HUB0 + 8'(s), hubs[s],
+                                $sformatf("slot %0d hub in epoch 255", s));
+                end
+                expect_read(mark, ADDRESS_SLOT_VALID, 32'd0, "slot valid in epoch 255");
+                expect_read(mark, ADDRESS_EPOCH, 32'h0000_00FF, "EPOCH in epoch 255");
+                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, "REVISION in epoch 255");
+                send(write_packet(ADDRESS_THRESHOLD, 32'd512));
+            end
+
+            // A core reset alone, and both resets, restart the epoch at 0; a
+            // fabric reset alone leaves it
+            if (section("reports after resets")) begin
+                flush_to(8'h77);
+                report_after_reset("core reset alone", 1'b1, 1'b0, 8'h00);
+                open_epoch_sent = '0;
+                reports_in_epoch(8'h00);
+                flush_to(8'h33);
+                report_after_reset("fabric reset alone", 1'b0, 1'b1, 8'h33);
+                reports_in_epoch(8'h33);
+                flush_to(8'hC9);
+                report_after_reset("both resets", 1'b1, 1'b1, 8'h00);
+                open_epoch_sent = '0;
+                reports_in_epoch(8'h00);
+            end
         endtask
 
         // ==================================================================
@@ -2191,6 +2477,7 @@
                 "fabric_reset": test_fabric_reset();
                 "both_resets":  test_both_resets();
                 "random":       test_random();
+                "epochs":       test_epochs();
                 default:        fail($sformatf("unknown test %s", test_name));
             endcase
 
@@ -2256,7 +2543,9 @@
             rst_fab_n = 1'b0;
         end
         #(reset_length);
-        if (send_queue.size() == 0) begin
+        if (send_queue.size() == 0 && first_access_write) begin
+            bench::send(bench::write_packet(first_read_address, 32'd0));
+        end else if (send_queue.size() == 0) begin
             bench::send(bench::read_packet(first_read_address));
         end
         if (reset_core_request) begin
@@ -2285,6 +2574,7 @@
             void'($urandom(seed));
         end
         map_seed = int'(seed);
+        epoch_seed = int'(seed);
         void'($value$plusargs("iterations=%d", iterations));
         verbose = $test$plusargs("verbose");
         if ($value$plusargs("period_ns=%f", period_argument)) begin
