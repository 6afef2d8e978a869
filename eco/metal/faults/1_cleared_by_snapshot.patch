# deliberate test bug: the drop flag is cleared by the snapshot instead of the counter clear
--- a/build/metal/src/rtl/top/xpc_counters.v
+++ b/build/metal/src/rtl/top/xpc_counters.v
@@ -191,7 +191,7 @@
             dropped_seen <= 1'b0;
             overflow_seen <= 1'b0;
         end else begin
-            dropped_seen <= (dropped_seen & ~clear_events[4]) | (|dropped_last);
+            dropped_seen <= (dropped_seen & ~snapshot_events[4]) | (|dropped_last);
             overflow_seen <= (overflow_seen & ~clear_events[4]) | (|overflow_last);
         end
     end
