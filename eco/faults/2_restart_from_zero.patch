# deliberate test bug: a restarted count starts at zero and loses the increment of the restart edge
--- a/build/eco/src/rtl/top/xpc_counter.v
+++ b/build/eco/src/rtl/top/xpc_counter.v
@@ -26,7 +26,7 @@
                     count[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
                 end else if (restart) begin
                     // the new count holds the increment of this edge
-                    count[HIGH:LOW] <= {{(HIGH - LOW){1'b0}}, enable && index == 0};
+                    count[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
                 end else if (enable && carry[index]) begin
                     count[HIGH:LOW] <= count[HIGH:LOW] + {{(HIGH - LOW){1'b0}}, 1'b1};
                 end
