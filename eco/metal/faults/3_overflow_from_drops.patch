# deliberate test bug: the flag of check events not logged is also set by dropped events
--- a/build/metal/src/rtl/top/xpc_counters.v
+++ b/build/metal/src/rtl/top/xpc_counters.v
@@ -192,7 +192,7 @@
             overflow_seen <= 1'b0;
         end else begin
             dropped_seen <= (dropped_seen & ~clear_events[4]) | (|dropped_last);
-            overflow_seen <= (overflow_seen & ~clear_events[4]) | (|overflow_last);
+            overflow_seen <= (overflow_seen & ~clear_events[4]) | (|overflow_last) | (|dropped_last);
         end
     end
 
