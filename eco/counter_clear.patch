diff --git a/rtl/top/xpc_ahb_slave.v b/rtl/top/xpc_ahb_slave.v
index b159071..85cc5f2 100644
--- a/rtl/top/xpc_ahb_slave.v
+++ b/rtl/top/xpc_ahb_slave.v
@@ -21,7 +21,7 @@ module xpc_ahb_slave (
     output reg         log_region,
     output reg  [7:0]  register_select,
     output reg         write,
-    output reg  [3:0]  write_data,
+    output reg  [4:0]  write_data,
     input  wire        acknowledge_async,
     input  wire [31:0] read_data_async,
     input  wire        read_error_async
@@ -109,7 +109,7 @@ module xpc_ahb_slave (
             write <= hwrite;
         end
         if (!hreadyout && !hresp && !request && !acknowledge) begin
-            write_data <= hwdata[3:0];
+            write_data <= hwdata[4:0];
         end
     end
 
diff --git a/rtl/top/xpc_bist.v b/rtl/top/xpc_bist.v
index 5a93e79..6327c82 100644
--- a/rtl/top/xpc_bist.v
+++ b/rtl/top/xpc_bist.v
@@ -44,6 +44,7 @@ module xpc_bist (
     ) u_count (
         .clk(clk),
         .clear(~rst_n | start),
+        .restart(1'b0),
         .enable(active & advance),
         .count(count)
     );
diff --git a/rtl/top/xpc_counter.v b/rtl/top/xpc_counter.v
index 06766dd..839b7af 100644
--- a/rtl/top/xpc_counter.v
+++ b/rtl/top/xpc_counter.v
@@ -4,6 +4,7 @@ module xpc_counter #(
 ) (
     input  wire             clk,
     input  wire             clear,
+    input  wire             restart,
     input  wire             enable,
     output reg  [WIDTH-1:0] count
 );
@@ -23,6 +24,9 @@ module xpc_counter #(
             always @(posedge clk) begin
                 if (clear) begin
                     count[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
+                end else if (restart) begin
+                    // the new count holds the increment of this edge
+                    count[HIGH:LOW] <= {{(HIGH - LOW){1'b0}}, enable && index == 0};
                 end else if (enable && carry[index]) begin
                     count[HIGH:LOW] <= count[HIGH:LOW] + {{(HIGH - LOW){1'b0}}, 1'b1};
                 end
@@ -34,7 +38,7 @@ module xpc_counter #(
                 reg below_full;
 
                 always @(posedge clk) begin
-                    if (clear) begin
+                    if (clear || restart) begin
                         below_full <= 1'b0;
                     end else if (enable) begin
                         below_full <= count[LOW-1:0] == {{(LOW - 1){1'b1}}, 1'b0};
diff --git a/rtl/top/xpc_counters.v b/rtl/top/xpc_counters.v
index 73c6324..d814a25 100644
--- a/rtl/top/xpc_counters.v
+++ b/rtl/top/xpc_counters.v
@@ -9,6 +9,7 @@ module xpc_counters (
     input  wire [15:0]  bank_dropped,
     input  wire [2:0]   overflow,
     input  wire         snapshot,
+    input  wire         counter_clear,
     output wire [31:0]  emulated_cycle,
     output reg  [31:0]  snap_cycles,
     output wire [31:0]  snap_evals,
@@ -42,6 +43,8 @@ module xpc_counters (
     reg         overflow_carry;
     reg         snapshot_late;
     reg  [4:0]  snapshot_events;
+    reg         clear_late;
+    reg  [4:0]  clear_events;
     wire [31:0] core_cycles;
     wire [25:0] bundles;
 
@@ -54,6 +57,7 @@ module xpc_counters (
     ) u_emulated_cycle (
         .clk(clk),
         .clear(~rst_n),
+        .restart(1'b0),
         .enable(bundle_cycle_start),
         .count(emulated_cycle)
     );
@@ -93,9 +97,11 @@ module xpc_counters (
         if (!rst_n) begin
             bundle_tick <= 1'b0;
             snapshot_late <= 1'b0;
+            clear_late <= 1'b0;
         end else begin
             bundle_tick <= bundle_valid;
             snapshot_late <= snapshot;
+            clear_late <= counter_clear;
         end
     end
 
@@ -105,11 +111,13 @@ module xpc_counters (
             dropped_last <= 8'd0;
             overflow_last <= 3'd0;
             snapshot_events <= 5'b00000;
+            clear_events <= 5'b00000;
         end else begin
             taken_last <= taken_late[8:6];
             dropped_last <= {1'b0, tile_dropped_sum} + {3'b000, bank_dropped_late};
             overflow_last <= overflow_late[5:3];
             snapshot_events <= {snapshot_events[3:0], snapshot_late};
+            clear_events <= {clear_events[3:0], clear_late};
         end
     end
 
@@ -117,13 +125,16 @@ module xpc_counters (
     // is taken one cycle late, so it holds exactly the counts up to the end
     // of the cycle before the command. The core-cycle counter needs no
     // registered tick, because its reset copy already releases it one cycle
-    // after the synchronizer.
+    // after the synchronizer. A counter clear restarts every count at the
+    // edge where a snapshot of the same write takes it, with the increment
+    // of that edge, so each increment falls into exactly one interval.
     xpc_counter #(
         .WIDTH(32),
         .CHUNK(8)
     ) u_core_cycles (
         .clk(clk),
         .clear(~rst_n),
+        .restart(clear_late),
         .enable(1'b1),
         .count(core_cycles)
     );
@@ -135,6 +146,7 @@ module xpc_counters (
     ) u_bundles (
         .clk(clk),
         .clear(~rst_n),
+        .restart(clear_late),
         .enable(bundle_tick),
         .count(bundles)
     );
@@ -152,6 +164,13 @@ module xpc_counters (
             taken_carry <= 1'b0;
             dropped_carry <= 1'b0;
             overflow_carry <= 1'b0;
+        end else if (clear_events[4]) begin
+            {taken_carry, taken_count[7:0]} <= {6'd0, taken_last};
+            {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_last};
+            {overflow_carry, overflow_count[7:0]} <= {6'd0, overflow_last};
+            taken_count[31:8] <= 24'd0;
+            dropped_count[31:8] <= 24'd0;
+            overflow_count[31:8] <= 24'd0;
         end else begin
             {taken_carry, taken_count[7:0]} <= {1'b0, taken_count[7:0]} + {6'd0, taken_last};
             {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_count[7:0]} + {1'b0, dropped_last};
diff --git a/rtl/top/xpc_event_intake.v b/rtl/top/xpc_event_intake.v
index cbc44ac..80bb374 100644
--- a/rtl/top/xpc_event_intake.v
+++ b/rtl/top/xpc_event_intake.v
@@ -158,6 +158,7 @@ module xpc_event_intake #(
     ) u_cycle (
         .clk(clk),
         .clear(~rst_n),
+        .restart(1'b0),
         .enable(cycle_stepped),
         .count(lagging_cycle)
     );
diff --git a/rtl/top/xpc_host_regs.v b/rtl/top/xpc_host_regs.v
index de098d6..63a516d 100644
--- a/rtl/top/xpc_host_regs.v
+++ b/rtl/top/xpc_host_regs.v
@@ -7,11 +7,12 @@ module xpc_host_regs (
     input  wire         log_region_async,
     input  wire [7:0]   register_select_async,
     input  wire         write_async,
-    input  wire [3:0]   write_data_async,
+    input  wire [4:0]   write_data_async,
     output reg          acknowledge,
     output reg  [31:0]  read_data,
     output reg          read_error,
     output reg          snapshot,
+    output reg          counter_clear,
     output reg          log_reset,
     output reg          bist_start,
     output reg          clear_command,
@@ -61,7 +62,7 @@ module xpc_host_regs (
     reg [7:0]  register_select;
     reg        sram_busy;
     reg        write;
-    reg [3:0]  write_data;
+    reg [4:0]  write_data;
     reg [6:0]  ts_latch;
     reg [19:0] log_latch;
     reg [19:0] latch_word;
@@ -222,11 +223,13 @@ module xpc_host_regs (
     always @(posedge clk) begin
         if (!rst_n) begin
             snapshot <= 1'b0;
+            counter_clear <= 1'b0;
             log_reset <= 1'b0;
             bist_start <= 1'b0;
             clear_command <= 1'b0;
         end else begin
             snapshot <= state == DECODE && write && is_control && write_data[3];
+            counter_clear <= state == DECODE && write && is_control && write_data[4];
             log_reset <= state == DECODE && write && is_control && write_data[2];
             bist_start <= state == DECODE && write && is_control && write_data[1] && !bist_active;
             clear_command <= state == DECODE && write && is_control && write_data[0] && !write_data[1];
diff --git a/rtl/top/xpc_top.v b/rtl/top/xpc_top.v
index 43afa54..4462df4 100644
--- a/rtl/top/xpc_top.v
+++ b/rtl/top/xpc_top.v
@@ -374,6 +374,7 @@ module xpc_top (
     wire        clear_staying;
     wire        clear_open;
     wire        snapshot;
+    wire        counter_clear;
     wire        log_reset_command;
     wire        clear_command;
     wire        bist_active;
@@ -646,6 +647,7 @@ module xpc_top (
         .bank_dropped(bank_dropped),
         .overflow(overflow),
         .snapshot(snapshot),
+        .counter_clear(counter_clear),
         .emulated_cycle(emulated_cycle),
         .snap_cycles(snap_cycles),
         .snap_evals(snap_evals),
@@ -664,7 +666,7 @@ module xpc_top (
     wire        host_log_region;
     wire [7:0]  host_register_select;
     wire        host_write;
-    wire [3:0]  host_write_data;
+    wire [4:0]  host_write_data;
     wire        core_acknowledge;
     wire [31:0] core_read_data;
     wire        core_read_error;
@@ -723,6 +725,7 @@ module xpc_top (
         .read_data(core_read_data),
         .read_error(core_read_error),
         .snapshot(snapshot),
+        .counter_clear(counter_clear),
         .log_reset(log_reset_command),
         .bist_start(bist_start),
         .clear_command(clear_command),
