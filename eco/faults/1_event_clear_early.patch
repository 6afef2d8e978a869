# deliberate test bug: the event counts restart at clear_events[3], one cycle ahead of their snapshot
--- a/build/eco/src/rtl/top/xpc_counters.v
+++ b/build/eco/src/rtl/top/xpc_counters.v
@@ -164,7 +164,7 @@
             taken_carry <= 1'b0;
             dropped_carry <= 1'b0;
             overflow_carry <= 1'b0;
-        end else if (clear_events[4]) begin
+        end else if (clear_events[3]) begin
             {taken_carry, taken_count[7:0]} <= {6'd0, taken_last};
             {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_last};
             {overflow_carry, overflow_count[7:0]} <= {6'd0, overflow_last};
