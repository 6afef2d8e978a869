# deliberate test bug: the counter clear wins over a drop counted at the same edge
--- a/build/metal/src/rtl/top/xpc_counters.v
+++ b/build/metal/src/rtl/top/xpc_counters.v
@@ -191,7 +191,7 @@
             dropped_seen <= 1'b0;
             overflow_seen <= 1'b0;
         end else begin
-            dropped_seen <= (dropped_seen & ~clear_events[4]) | (|dropped_last);
+            dropped_seen <= clear_events[4] ? 1'b0 : (dropped_seen | (|dropped_last));
             overflow_seen <= (overflow_seen & ~clear_events[4]) | (|overflow_last);
         end
     end
