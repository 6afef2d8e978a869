diff -ruN a/rtl/top/xpc_counters.v b/rtl/top/xpc_counters.v
--- a/rtl/top/xpc_counters.v
+++ b/rtl/top/xpc_counters.v
@@ -15,7 +15,9 @@
     output wire [31:0]  snap_evals,
     output reg  [31:0]  snap_taken,
     output reg  [31:0]  snap_dropped,
-    output reg  [31:0]  snap_overflow
+    output reg  [31:0]  snap_overflow,
+    output reg          dropped_seen,
+    output reg          overflow_seen
 );
 
     reg  [25:0] snap_bundles;
@@ -181,6 +183,19 @@
         end
     end
 
+    // Each flag is set with the first increment of its count in an interval
+    // and cleared where the count restarts, so that it tells whether the
+    // count of the running interval has moved.
+    always @(posedge clk) begin
+        if (!event_rst_n) begin
+            dropped_seen <= 1'b0;
+            overflow_seen <= 1'b0;
+        end else begin
+            dropped_seen <= (dropped_seen & ~clear_events[4]) | (|dropped_last);
+            overflow_seen <= (overflow_seen & ~clear_events[4]) | (|overflow_last);
+        end
+    end
+
     wire [31:0] taken_total = {taken_count[31:8] + {23'd0, taken_carry}, taken_count[7:0]};
     wire [31:0] dropped_total = {dropped_count[31:8] + {23'd0, dropped_carry}, dropped_count[7:0]};
     wire [31:0] overflow_total = {overflow_count[31:8] + {23'd0, overflow_carry}, overflow_count[7:0]};
diff -ruN a/rtl/top/xpc_host_regs.v b/rtl/top/xpc_host_regs.v
--- a/rtl/top/xpc_host_regs.v
+++ b/rtl/top/xpc_host_regs.v
@@ -30,6 +30,8 @@
     input  wire [31:0]  snap_taken,
     input  wire [31:0]  snap_dropped,
     input  wire [31:0]  snap_overflow,
+    input  wire         dropped_seen,
+    input  wire         overflow_seen,
     output wire [3:0]   ts_request_set,
     output wire         request_abandon,
     output wire [10:0]  ts_address,
@@ -80,7 +82,7 @@
     assign log_address = address[8:1];
 
     // registers, chosen by a select decoded on the host side
-    wire [31:0] status = {22'd0, log_count == 9'd256, bist_failed, |bist_failed, bist_done, bist_busy, clear_busy};
+    wire [31:0] status = {20'd0, overflow_seen, dropped_seen, log_count == 9'd256, bist_failed, |bist_failed, bist_done, bist_busy, clear_busy};
     wire [31:0] register_value = ({32{register_select[0]}} & status)
         | ({32{register_select[1]}} & {23'd0, log_count})
         | ({32{register_select[2]}} & emulated_cycle)
diff -ruN a/rtl/top/xpc_top.v b/rtl/top/xpc_top.v
--- a/rtl/top/xpc_top.v
+++ b/rtl/top/xpc_top.v
@@ -635,6 +635,8 @@
     wire [31:0] snap_taken;
     wire [31:0] snap_dropped;
     wire [31:0] snap_overflow;
+    wire        dropped_seen;
+    wire        overflow_seen;
 
     xpc_counters u_counters (
         .clk(clk),
@@ -653,7 +655,9 @@
         .snap_evals(snap_evals),
         .snap_taken(snap_taken),
         .snap_dropped(snap_dropped),
-        .snap_overflow(snap_overflow)
+        .snap_overflow(snap_overflow),
+        .dropped_seen(dropped_seen),
+        .overflow_seen(overflow_seen)
     );
 
     // host interface
@@ -743,6 +747,8 @@
         .snap_taken(snap_taken),
         .snap_dropped(snap_dropped),
         .snap_overflow(snap_overflow),
+        .dropped_seen(dropped_seen),
+        .overflow_seen(overflow_seen),
         .ts_request_set(ts_request_set),
         .request_abandon(request_abandon),
         .ts_address(ts_address),
