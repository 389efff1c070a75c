ECO 1 of release 1.3: the top bench and reference model with REVISION
at 0x0A and code 5 for writes to read-only registers, and their tests.

--- a/model/sie_engine_model_pkg.sv
+++ b/model/sie_engine_model_pkg.sv
@@ -18,6 +18,7 @@
     localparam int unsigned CODE_ENDS_EARLY      = 2;
     localparam int unsigned CODE_RUNS_LONG       = 3;
     localparam int unsigned CODE_UNKNOWN_ADDRESS = 4;
+    localparam int unsigned CODE_READ_ONLY       = 5;
 
     localparam logic [1:0] KIND_TOTAL = 2'd0;
     localparam logic [1:0] KIND_READ  = 2'd1;
@@ -29,6 +30,10 @@
     localparam logic [7:0] ADDRESS_SLOT_HUB3  = 8'h07;
     localparam logic [7:0] ADDRESS_SLOT_VALID = 8'h08;
     localparam logic [7:0] ADDRESS_EPOCH      = 8'h09;
+    localparam logic [7:0] ADDRESS_REVISION   = 8'h0A;
+
+    // Major release in bits 15:8, minor release in bits 7:0
+    localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
 
     localparam int unsigned LIST_LIMIT  = 512;
     localparam int unsigned FILL_BEATS  = 256;
@@ -477,8 +482,7 @@
         // ------------------------------------------------------------------
 
         // A threshold write compares the whole data word with 512. A write
-        // to a read-only register changes nothing; whether it also draws an
-        // error report is left open, so one is accepted but not required.
+        // to a read-only register changes nothing and draws a code 5 report.
         function void write_register(logic [7:0] address, logic [31:0] data);
             if (address == ADDRESS_THRESHOLD) begin
                 threshold = (data > 32'd512) ? 10'd512 : data[9:0];
@@ -488,8 +492,9 @@
             end else if (address >= ADDRESS_SLOT_HUB0 && address <= ADDRESS_SLOT_HUB3) begin
                 slot_hub[address[1:0]]   = data;
                 slot_valid[address[1:0]] = 1'b0;
-            end else if (address == ADDRESS_SLOT_VALID || address == ADDRESS_EPOCH) begin
-                add(error_message(CODE_UNKNOWN_ADDRESS, PACKET_WRITE), 1'b1);
+            end else if (address == ADDRESS_SLOT_VALID || address == ADDRESS_EPOCH
+                         || address == ADDRESS_REVISION) begin
+                add(error_message(CODE_READ_ONLY, PACKET_WRITE), 1'b0);
             end else begin
                 add(error_message(CODE_UNKNOWN_ADDRESS, PACKET_WRITE), 1'b0);
             end
@@ -510,6 +515,8 @@
                 value = {28'd0, slot_valid};
             end else if (address == ADDRESS_EPOCH) begin
                 value = {24'd0, epoch};
+            end else if (address == ADDRESS_REVISION) begin
+                value = REVISION_VALUE;
             end else begin
                 unknown = 1'b1;
             end
--- a/tb/sie_top_tb.sv
+++ b/tb/sie_top_tb.sv
@@ -121,6 +121,11 @@
     event            reset_finished;
     bit              test_mode_request    = 1'b0;
     event            mode_request;
+    logic [7:0]      first_read_address   = ADDRESS_EPOCH;
+
+    // The draws of the release 1.3 addresses come from a generator of their
+    // own, so that the random traffic keeps the sequence of release 1.2
+    int              map_seed             = 1;
 
     // slot contents as sent, and totals worked out by the bench
     logic [31:0]     range_base_value = '0;
@@ -755,6 +760,41 @@
             fail($sformatf("%s: no read-back of address 0x%02h", what, address));
         endfunction
 
+        static function int unsigned even_reads(int unsigned mark, logic [7:0] address);
+            int unsigned count;
+            count = 0;
+            for (int k = mark; k < seen_log.size(); k++) begin
+                if (seen_log[k].kind == KIND_READ && seen_log[k].data[39:32] == address
+                    && seen_log[k].data[0] == 1'b0) begin
+                    count++;
+                end
+            end
+            return count;
+        endfunction
+
+        // Error reports seen since mark, in order, against the codes given
+        static function void expect_reports(int unsigned mark, int unsigned codes [$],
+                                            int unsigned packet_type, string what);
+            int unsigned found;
+            found = 0;
+            for (int k = mark; k < seen_log.size(); k++) begin
+                if (seen_log[k].kind == KIND_ERROR) begin
+                    if (found >= codes.size()) begin
+                        fail($sformatf("%s: report %0d not expected, seen %s", what, found,
+                                       describe(seen_log[k])));
+                    end else if (seen_log[k].data[3:0] != 4'(codes[found])
+                                 || seen_log[k].data[7:4] != 4'(packet_type)) begin
+                        fail($sformatf("%s: report %0d expected code %0d type %0d, seen %s", what, found,
+                                       codes[found], packet_type, describe(seen_log[k])));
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
@@ -804,6 +844,9 @@
                 packet = flush_packet();
             end else if (roll < 78) begin
                 packet = read_packet(chance(80) ? 8'(pick(0, 9)) : 8'($urandom()));
+                if ($dist_uniform(map_seed, 0, 99) < 20) begin
+                    packet[0].data[39:32] = ADDRESS_REVISION;
+                end
             end else if (roll < 82) begin
                 packet = write_packet(ADDRESS_THRESHOLD, chance(70) ? 32'd512 : 32'(pick(0, 600)));
             end else if (roll < 85) begin
@@ -811,6 +854,9 @@
                 packet = write_packet(ADDRESS_SLOT_HUB0 + 8'(slot), slot_hub_value[$urandom_range(3)]);
             end else if (roll < 88) begin
                 packet = write_packet(8'($urandom()), $urandom());
+                if ($dist_uniform(map_seed, 0, 99) < 50) begin
+                    packet[0].data[39:32] = 8'($dist_uniform(map_seed, 8, 11));
+                end
             end else if (roll < 91 && mix == 2) begin
                 slot   = $urandom_range(3);
                 packet = fill_packet(slot, random_bitmap($urandom_range(3)));
@@ -1345,8 +1391,15 @@
             logic [31:0]  hub_b;
             logic [31:0]  thresholds [8] = '{32'd0, 32'd1, 32'd511, 32'd512, 32'd513, 32'd1023,
                                              32'h0001_0005, 32'hFFFF_FFFF};
-            logic [7:0]   unknown_addresses [7] = '{8'h02, 8'h03, 8'h0A, 8'h0B, 8'h10, 8'h80, 8'hFF};
+            logic [7:0]   unknown_addresses [7] = '{8'h02, 8'h03, 8'h0B, 8'h0C, 8'h10, 8'h80, 8'hFF};
+            logic [7:0]   write_addresses [4] = '{ADDRESS_SLOT_VALID, ADDRESS_EPOCH, ADDRESS_REVISION, 8'h0B};
             int unsigned  count_first;
+            id_list_t     pool;
+            int unsigned  codes [$];
+            int unsigned  code;
+            longint unsigned write_beat;
+            realtime      write_time;
+            int           index;
 
             if (section("reset values")) begin
                 for (int address = 0; address < 16; address++) begin
@@ -1504,6 +1557,78 @@
                 expect_total(mark, 3, direct_probe(second_image, range_base_value, long_list), 1'b0,
                              "next slot of the hub");
             end
+
+            // Writes to the read-only registers and to the unknown address
+            // above them, one beat and long
+            if (section("read-only writes")) begin
+                mark = seen_log.size();
+                codes.delete();
+                foreach (write_addresses[k]) begin
+                    code = (write_addresses[k] > ADDRESS_REVISION) ? CODE_UNKNOWN_ADDRESS : CODE_READ_ONLY;
+                    send(write_packet(write_addresses[k], $urandom() | 32'd1));
+                    send(read_packet(write_addresses[k]));
+                    send(reshape(write_packet(write_addresses[k], $urandom() | 32'd1), int'(pick(1, 3))));
+                    send(read_packet(write_addresses[k]));
+                    codes.push_back(code);
+                    codes.push_back(code);
+                    codes.push_back(CODE_RUNS_LONG);
+                end
+                drain("read-only writes");
+                expect_reports(mark, codes, PACKET_WRITE, "writes to 0x08 to 0x0B");
+                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, "REVISION after writes to it");
+            end
+
+            // Slot 0 invalid, and reads on both sides of a flush, so that a
+            // read-back of each register has bit 0 at 0
+            if (section("read-only bit 0")) begin
+                mark = seen_log.size();
+                send(write_packet(ADDRESS_SLOT_HUB0, 32'd9090));
+                slot_hub_value[0] = 32'd9090;
+                load_slot(1, 32'd9191, random_bitmap(1));
+                for (int k = 0; k < 2; k++) begin
+                    send(write_packet(ADDRESS_SLOT_VALID, 32'hFFFF_FFFF));
+                    send(write_packet(ADDRESS_EPOCH, 32'hFFFF_FFFF));
+                    send(read_packet(ADDRESS_SLOT_VALID));
+                    send(read_packet(ADDRESS_EPOCH));
+                    send(flush_packet());
+                end
+                drain("read-only bit 0");
+                if (even_reads(mark, ADDRESS_SLOT_VALID) == 0 || even_reads(mark, ADDRESS_EPOCH) == 0) begin
+                    fail("read-only bit 0: no read-back of SLOT_VALID and of EPOCH with bit 0 at 0");
+                end
+            end
+
+            // A read-only write and a long REVISION write behind flushes whose
+            // totals wait for long merges
+            if (section("read-only write behind a flush")) begin
+                mark       = seen_log.size();
+                write_beat = beats_accepted + 64'(2 * beats_of(512) + 3);
+                pool       = id_pool(1024);
+                send(merge_packet(subset(pool, 512), subset(pool, 512)));
+                send(flush_packet());
+                send(write_packet(ADDRESS_EPOCH, $urandom()));
+                pool = id_pool(1024);
+                send(merge_packet(subset(pool, 512), subset(pool, 512)));
+                send(flush_packet());
+                send(reshape(write_packet(ADDRESS_REVISION, $urandom()), 2));
+                while (beats_accepted < write_beat) begin
+                    @(beat_taken);
+                end
+                write_time = last_accept_time;
+                drain("read-only write behind a flush");
+                index = total_after(mark, 0);
+                if (index < 0 || seen_time[index] < write_time + 50.0 * core_period) begin
+                    fail("read-only write behind a flush: the total was not outstanding at the write");
+                end
+                for (int k = mark; k < index; k++) begin
+                    if (seen_log[k].kind == KIND_ERROR) begin
+                        fail($sformatf("read-only write behind a flush: %s before the total",
+                                       describe(seen_log[k])));
+                    end
+                end
+                expect_reports(mark, '{CODE_READ_ONLY, CODE_READ_ONLY, CODE_RUNS_LONG}, PACKET_WRITE,
+                               "read-only writes behind flushes");
+            end
         endtask
 
         // ==================================================================
@@ -1912,6 +2037,22 @@
                          "probe after the return to the functional mode");
         endtask
 
+        // REVISION read in the first fabric cycle after the reset ends, with
+        // the reset's start stepped over a core cycle
+        static task revision_after_reset(string what, bit core, bit fabric);
+            int unsigned mark;
+            for (int k = 0; k < 4; k++) begin
+                mark = seen_log.size();
+                @(posedge clk_core);
+                #(k * core_period / 4.0 + $urandom_range(200) / 1000.0 * core_period);
+                first_read_address = ADDRESS_REVISION;
+                pulse_reset(core, fabric);
+                first_read_address = ADDRESS_EPOCH;
+                drain($sformatf("%s %0d", what, k));
+                expect_read(mark, ADDRESS_REVISION, REVISION_VALUE, $sformatf("%s %0d", what, k));
+            end
+        endtask
+
         static task test_core_reset();
             configure_slots(1);
             drain("core reset setup");
@@ -1924,6 +2065,9 @@
             if (section("test mode reset")) begin
                 test_mode_reset();
             end
+            if (section("revision after core reset")) begin
+                revision_after_reset("revision after core reset", 1'b1, 1'b0);
+            end
         endtask
 
         static task test_fabric_reset();
@@ -1962,6 +2106,9 @@
             if (section("fabric reset sweep")) begin
                 reset_sweep("fabric reset", 1'b0, 1'b1, (iterations > 0) ? iterations : 24);
             end
+            if (section("revision after fabric reset")) begin
+                revision_after_reset("revision after fabric reset", 1'b0, 1'b1);
+            end
         endtask
 
         static task test_both_resets();
@@ -1970,6 +2117,9 @@
             if (section("both resets sweep")) begin
                 reset_sweep("both resets", 1'b1, 1'b1, (iterations > 0) ? iterations : 20);
             end
+            if (section("revision after both resets")) begin
+                revision_after_reset("revision after both resets", 1'b1, 1'b1);
+            end
         endtask
 
         // ==================================================================
@@ -2096,7 +2246,7 @@
         end
         #(reset_length);
         if (send_queue.size() == 0) begin
-            bench::send(bench::read_packet(ADDRESS_EPOCH));
+            bench::send(bench::read_packet(first_read_address));
         end
         if (reset_core_request) begin
             rst_core_n   = 1'b1;
@@ -2123,6 +2273,7 @@
         if ($value$plusargs("seed=%d", seed)) begin
             void'($urandom(seed));
         end
+        map_seed = int'(seed);
         void'($value$plusargs("iterations=%d", iterations));
         verbose = $test$plusargs("verbose");
         if ($value$plusargs("period_ns=%f", period_argument)) begin
