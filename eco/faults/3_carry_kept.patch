# deliberate test bug: the waiting low-byte carry of the event counts reaches the new interval
--- a/build/eco/src/rtl/top/xpc_counters.v
+++ b/build/eco/src/rtl/top/xpc_counters.v
@@ -168,9 +168,9 @@
             {taken_carry, taken_count[7:0]} <= {6'd0, taken_last};
             {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_last};
             {overflow_carry, overflow_count[7:0]} <= {6'd0, overflow_last};
-            taken_count[31:8] <= 24'd0;
-            dropped_count[31:8] <= 24'd0;
-            overflow_count[31:8] <= 24'd0;
+            taken_count[31:8] <= {23'd0, taken_carry};
+            dropped_count[31:8] <= {23'd0, dropped_carry};
+            overflow_count[31:8] <= {23'd0, overflow_carry};
         end else begin
             {taken_carry, taken_count[7:0]} <= {1'b0, taken_count[7:0]} + {6'd0, taken_last};
             {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_count[7:0]} + {1'b0, dropped_last};
