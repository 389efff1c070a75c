ECO 2 of release 1.5: error reports carry the open epoch in bits 15:8,
loaded at the message register of the packet decoder, and the metal-ID
value becomes 0x05.

--- a/rtl/top/sie_config.sv
+++ b/rtl/top/sie_config.sv
@@ -32,7 +32,7 @@
     // Major release in bits 15:8, minor release in bits 7:0. The minor
     // release comes from tie cells, so that a metal-only ECO can change it.
     localparam logic [23:0] REVISION_HIGH = 24'h00_0001;
-    localparam logic [7:0]  REVISION_LOW  = 8'h03;
+    localparam logic [7:0]  REVISION_LOW  = 8'h05;
 
     logic       write_threshold;
     logic       write_range_base;
--- a/rtl/top/sie_packet_decoder.sv
+++ b/rtl/top/sie_packet_decoder.sv
@@ -45,6 +45,7 @@
     input  logic         tasks_idle,
     input  logic         flush_pending,
     input  logic         message_space,
+    input  logic [7:0]   open_epoch,
     output logic         task_issue,
     output logic         flush,
     output logic         message_valid,
@@ -134,6 +135,7 @@
     logic        set_drop_owed;
     logic        set_long_owed;
     logic        message_sent;
+    logic [7:0]  report_epoch;
 
     // Messages carry bit 63 and bits 39:0 of result_tdata; the rest is 0
     function automatic logic [40:0] error_report(input logic [3:0] code,
@@ -472,10 +474,16 @@
         .clk_gated (clk_message)
     );
 
+    // An error report takes the open epoch into bits 15:8, which its load
+    // data leaves at 0. Each report is loaded before a later flush can move
+    // the epoch, and a flush that runs long loads its report in the cycle
+    // that closes its epoch.
+    assign report_epoch = {8{load_user == USER_ERROR}} & open_epoch;
+
     always_ff @(posedge clk_message) begin
         pending_user <= load_user;
         pending_flag <= load_data[40];
-        pending_data <= load_data[39:0];
+        pending_data <= load_data[39:0] | {24'd0, report_epoch, 8'd0};
     end
 
     // ----------------------------------------------------------------------
--- a/rtl/top/sie_top.sv
+++ b/rtl/top/sie_top.sv
@@ -235,6 +235,7 @@
         .tasks_idle       (tasks_idle),
         .flush_pending    (flush_pending),
         .message_space    (message_space),
+        .open_epoch       (open_epoch),
         .task_issue       (task_issue),
         .flush            (flush),
         .message_valid    (message_valid),
