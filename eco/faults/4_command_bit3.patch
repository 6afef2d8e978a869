# deliberate test bug: the counter clear is taken from CONTROL[3] instead of CONTROL[4]
--- a/build/eco/src/rtl/top/xpc_host_regs.v
+++ b/build/eco/src/rtl/top/xpc_host_regs.v
@@ -229,7 +229,7 @@
             clear_command <= 1'b0;
         end else begin
             snapshot <= state == DECODE && write && is_control && write_data[3];
-            counter_clear <= state == DECODE && write && is_control && write_data[4];
+            counter_clear <= state == DECODE && write && is_control && write_data[3];
             log_reset <= state == DECODE && write && is_control && write_data[2];
             bist_start <= state == DECODE && write && is_control && write_data[1] && !bist_active;
             clear_command <= state == DECODE && write && is_control && write_data[0] && !write_data[1];
