ECO 1 of release 1.3: REVISION at 0x0A and code 5 for writes to
read-only registers, in the configuration unit and packet decoder.

--- a/rtl/top/sie_config.sv
+++ b/rtl/top/sie_config.sv
@@ -16,6 +16,7 @@
 
     output logic [31:0]  read_value,
     output logic         read_known,
+    output logic         read_only,
     output logic [9:0]   degree_threshold,
     output logic [31:0]  range_base,
     output logic [127:0] slot_hub,
@@ -26,6 +27,10 @@
     localparam logic [7:0] ADDRESS_RANGE_BASE = 8'h01;
     localparam logic [7:0] ADDRESS_SLOT_VALID = 8'h08;
     localparam logic [7:0] ADDRESS_EPOCH      = 8'h09;
+    localparam logic [7:0] ADDRESS_REVISION   = 8'h0A;
+
+    // Major release in bits 15:8, minor release in bits 7:0
+    localparam logic [31:0] REVISION = 32'h0000_0103;
 
     logic       write_threshold;
     logic       write_range_base;
@@ -38,6 +43,9 @@
     assign write_range_base = write_enable && address == ADDRESS_RANGE_BASE;
     assign write_slot_hub   = write_enable && address[7:2] == 6'b000001;
     assign slot_select      = 4'b0001 << address[1:0];
+    assign read_only        = address == ADDRESS_SLOT_VALID
+                           || address == ADDRESS_EPOCH
+                           || address == ADDRESS_REVISION;
 
     // ----------------------------------------------------------------------
     // Writable registers
@@ -130,6 +138,8 @@
             read_value = {28'd0, slot_valid};
         end else if (address == ADDRESS_EPOCH) begin
             read_value = {24'd0, epoch};
+        end else if (address == ADDRESS_REVISION) begin
+            read_value = REVISION;
         end else begin
             read_known = 1'b0;
         end
--- a/rtl/top/sie_packet_decoder.sv
+++ b/rtl/top/sie_packet_decoder.sv
@@ -21,6 +21,7 @@
     input  logic [9:0]   degree_threshold,
     input  logic [31:0]  read_value,
     input  logic         read_known,
+    input  logic         read_only,
     output logic         config_write,
     output logic [7:0]   config_address,
     output logic [31:0]  config_data,
@@ -66,6 +67,7 @@
     localparam logic [3:0] CODE_ENDS_EARLY      = 4'd2;
     localparam logic [3:0] CODE_RUNS_LONG       = 4'd3;
     localparam logic [3:0] CODE_UNKNOWN_ADDRESS = 4'd4;
+    localparam logic [3:0] CODE_READ_ONLY       = 4'd5;
 
     localparam logic [1:0] USER_READ_BACK = 2'd1;
     localparam logic [1:0] USER_ERROR     = 2'd2;
@@ -301,9 +303,10 @@
                 end else if (decoded_write) begin
                     if (!write_waits) begin
                         config_write = 1'b1;
-                        if (!read_known) begin
+                        if (!read_known || read_only) begin
                             load_message  = 1'b1;
-                            load_data     = error_report(CODE_UNKNOWN_ADDRESS, header_type);
+                            load_data     = error_report(read_only ? CODE_READ_ONLY : CODE_UNKNOWN_ADDRESS,
+                                                        header_type);
                             set_long_owed = !header_last;
                             set_drop_owed = !header_last;
                         end else begin
@@ -359,8 +362,9 @@
                 end
             end
 
-            // Messages wait while a flush total is outstanding; a read-back or
-            // unknown-address report of an overlong packet is followed by code 3
+            // Messages wait while a flush total is outstanding; a read-back,
+            // unknown-address or read-only report of an overlong packet is
+            // followed by code 3
             S_MESSAGE: begin
                 message_valid = !flush_pending && message_space;
                 message_sent  = message_valid;
--- a/rtl/top/sie_top.sv
+++ b/rtl/top/sie_top.sv
@@ -55,6 +55,7 @@
     logic [3:0]    valid_set;
     logic [31:0]   read_value;
     logic          read_known;
+    logic          read_only;
     logic [9:0]    degree_threshold;
     logic [31:0]   range_base;
     logic [127:0]  slot_hub;
@@ -212,6 +213,7 @@
         .degree_threshold (degree_threshold),
         .read_value       (read_value),
         .read_known       (read_known),
+        .read_only        (read_only),
         .config_write     (config_write),
         .config_address   (config_address),
         .config_data      (config_data),
@@ -256,6 +258,7 @@
         .epoch            (open_epoch),
         .read_value       (read_value),
         .read_known       (read_known),
+        .read_only        (read_only),
         .degree_threshold (degree_threshold),
         .range_base       (range_base),
         .slot_hub         (slot_hub),
