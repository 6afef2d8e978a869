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
diff --git a/tb/xpc_counter_clear_tests.svh b/tb/xpc_counter_clear_tests.svh
new file mode 100644
index 0000000..4a88172
--- /dev/null
+++ b/tb/xpc_counter_clear_tests.svh
@@ -0,0 +1,430 @@
+  localparam bit [31:0] CMD_END_INTERVAL = 32'h18;
+
+  // snapshot registers as last read
+  bit [31:0] snap_value [5];
+  string count_names [5] = '{"cycles", "evals", "taken", "dropped", "overflow"};
+
+  function automatic void add_snapshot_reads();
+    for (int i = 0; i < 5; i++) add_read(ADDR_SNAP + 17'(4 * i));
+  endfunction
+
+  task automatic read_snapshots();
+    ahb_list.delete();
+    add_snapshot_reads();
+    host();
+    for (int i = 0; i < 5; i++) snap_value[i] = ahb_list[i].rdata;
+  endtask
+
+  function automatic string snapshot_text();
+    return $sformatf("cycles %0d evals %0d taken %0d dropped %0d overflow %0d", snap_value[0], snap_value[1],
+                     snap_value[2], snap_value[3], snap_value[4]);
+  endfunction
+
+  // One write ends the interval and starts the next, and each candidate does both at its own edge.
+  // With pin set, filler bundles run under the write alone.
+  task automatic end_interval(bit [31:0] command = CMD_END_INTERVAL, string what = "", bit pin = 0);
+    if (pin) begin
+      start_filler();
+      write_register(ADDR_CONTROL, command);
+      stop_filler();
+    end
+    ahb_list.delete();
+    if (!pin) add_write(ADDR_CONTROL, command);
+    add_snapshot_reads();
+    host();
+    for (int i = 0; i < 5; i++) snap_value[i] = ahb_list[pin ? i : 1 + i].rdata;
+    if (what != "") $display("interval %s: %s, %0d candidates%s", what, snapshot_text(), models.size(), range_text());
+  endtask
+
+  // event ranges of the first candidate
+  function automatic string range_text();
+    xpc_model model;
+    model = reference();
+    if (model == null || model.snapshot.size() == 0) return "";
+    return $sformatf(" (model taken %0d..%0d dropped %0d..%0d overflow %0d..%0d)", model.snapshot[0].low[CNT_TAKEN],
+                     model.snapshot[0].high[CNT_TAKEN], model.snapshot[0].low[CNT_DROPPED], model.snapshot[0].high[CNT_DROPPED],
+                     model.snapshot[0].low[CNT_OVERFLOW], model.snapshot[0].high[CNT_OVERFLOW]);
+  endfunction
+
+  task automatic take_snapshot(string what = "");
+    ahb_list.delete();
+    add_write(ADDR_CONTROL, CMD_SNAPSHOT);
+    add_snapshot_reads();
+    host();
+    for (int i = 0; i < 5; i++) snap_value[i] = ahb_list[1 + i].rdata;
+    if (what != "") $display("snapshot %s: %s", what, snapshot_text());
+  endtask
+
+  function automatic void expect_evals(bit [31:0] bundles, string what);
+    if (snap_value[CNT_EVALS] != 64 * bundles) begin
+      fail($sformatf("%s: SNAP_EVALS reads %0d, expected %0d for %0d bundles", what, snap_value[CNT_EVALS], 64 * bundles,
+                     bundles));
+    end
+  endfunction
+
+  // span of consecutive intervals
+
+  bit [31:0] span_sum [5];
+  int span_intervals;
+
+  function automatic void span_begin();
+    foreach (models[i]) models[i].mark_span();
+    for (int c = 0; c < 5; c++) span_sum[c] = '0;
+    span_intervals = 0;
+  endfunction
+
+  function automatic void span_add();
+    for (int c = 0; c < 5; c++) span_sum[c] += snap_value[c];
+    span_intervals++;
+  endfunction
+
+  function automatic void span_check(string what);
+    bit found;
+    xpc_model model;
+    found = 0;
+    foreach (models[i]) if (models[i].span_matches(span_sum)) found = 1;
+    $display("span %s: %0d intervals, cycles %0d evals %0d taken %0d dropped %0d overflow %0d", what, span_intervals,
+             span_sum[0], span_sum[1], span_sum[2], span_sum[3], span_sum[4]);
+    model = reference();
+    if (model == null) begin
+      fail($sformatf("%s: no model left for the span", what));
+    end else if (!found) begin
+      for (int c = 0; c < 5; c++) begin
+        if (model.span_total(c) != span_sum[c]) begin
+          fail($sformatf("%s: %s over %0d intervals sum to %0d, model %0d", what, count_names[c], span_intervals,
+                         span_sum[c], model.span_total(c)));
+        end
+      end
+    end
+  endfunction
+
+  // registers that a counter clear keeps
+
+  typedef struct {
+    bit [31:0] words [$];
+    bit error [$];
+  } reads_t;
+
+  task automatic read_kept(int log_index [4], int slot_index [4], output reads_t kept);
+    ahb_list.delete();
+    add_snapshot_reads();
+    add_read(ADDR_CYCLE);
+    add_read(ADDR_LOG_COUNT);
+    add_read(ADDR_STATUS);
+    foreach (log_index[i]) add_log_read(log_index[i]);
+    foreach (slot_index[i]) add_slot_read(slot_index[i]);
+    host();
+    kept.words.delete();
+    kept.error.delete();
+    foreach (ahb_list[i]) begin
+      kept.words.push_back(ahb_list[i].rdata);
+      kept.error.push_back(ahb_list[i].error);
+    end
+  endtask
+
+  task automatic expect_kept(bit [31:0] command, string what);
+    xpc_model model;
+    int log_index [4];
+    int slot_index [4];
+    int found;
+    reads_t first_reads;
+    reads_t second_reads;
+    model = reference();
+    for (int i = 0; i < 4; i++) log_index[i] = model.log_count == 0 ? 0 : i * model.log_count / 4;
+    found = 0;
+    for (int s = 0; s < SLOTS && found < 4; s += 29) begin
+      if (model.slot[s][38]) slot_index[found++] = s;
+    end
+    while (found < 4) slot_index[found++] = $urandom_range(SLOTS - 1);
+    read_kept(log_index, slot_index, first_reads);
+    start_filler();
+    write_register(ADDR_CONTROL, command);
+    stop_filler();
+    read_kept(log_index, slot_index, second_reads);
+    foreach (first_reads.words[i]) begin
+      if (second_reads.words[i] != first_reads.words[i] || second_reads.error[i] != first_reads.error[i]) begin
+        fail($sformatf("%s: %05x reads error %0b %08x after the counter clear, error %0b %08x before", what,
+                       ahb_list[i].addr, second_reads.error[i], second_reads.words[i], first_reads.error[i], first_reads.words[i]));
+      end
+    end
+    if (model.log_count == 0) fail($sformatf("%s: no log records to compare", what));
+  endtask
+
+  // With no candidate left that matches, all are kept, and every counter clear multiplies them.
+  always @(negedge core_clk) begin
+    if (models.size() + fork_base.size() > 400) begin
+      fail($sformatf("%0d model candidates, the design matches none of them", models.size() + fork_base.size()));
+      finish_run();
+    end
+  end
+
+  // Valid bundles without events or step 0, so that the evaluation count pins the edge at which a
+  // counter clear acts and CYCLE stays as it is.
+  function automatic void start_filler(int count = 400);
+    directed.delete();
+    for (int i = 0; i < count; i++) push_bundle(7'(1 + i % (ENTRIES - 1)), '0);
+  endfunction
+
+  function automatic void stop_filler();
+    directed.delete();
+  endfunction
+
+  // One unknown check point in each tile every fourth cycle, as fast as a tile sends. The holding
+  // registers are often full and no tile queue overflows, which leaves the drops at the start of a
+  // clear or BIST on their own.
+  function automatic void start_steady(int count);
+    bit [3199:0] data;
+    int lane;
+    data = '0;
+    for (int t = 0; t < TILES; t++) begin
+      lane = 32 * (t / 4) + t % 4;
+      data[50 * lane +: 50] = lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1);
+    end
+    directed.delete();
+    for (int i = 0; i < count; i++) push_bundle(7'(i % ENTRIES), i % 4 == 0 ? data : '0);
+  endfunction
+
+  // own run, or after another test
+  task automatic counter_clear_start(bit wait_clear = 1);
+    stream_on = 0;
+    gap_per_mille = 0;
+    directed.delete();
+    held = 0;
+    initial_reset();
+    push_reset_reads();
+    if (wait_clear) wait_not_busy();
+  endtask
+
+  // snapshot registers after a core reset
+  task automatic expect_snapshots_zero(string what);
+    ahb_list.delete();
+    add_snapshot_reads();
+    host();
+    foreach (ahb_list[i]) begin
+      if (!ahb_list[i].error && ahb_list[i].rdata != 0) begin
+        fail($sformatf("%s: SNAP %s reads %0d after a core reset", what, count_names[i], ahb_list[i].rdata));
+      end
+    end
+  endtask
+
+  task automatic test_counter_clear_basic();
+    counter_clear_start();
+
+    // records in the log and the slots
+    set_profile("medium");
+    stream_step = 0;
+    stream_on = 1;
+    core_cycles(300);
+    drain();
+    end_interval(CMD_END_INTERVAL, "from the core reset", 1);
+
+    // clear alone
+    expect_kept(CMD_COUNTER_CLEAR, "counter clear alone");
+    unknown_pair_steps();
+    push_cycle();
+    drain();
+    take_snapshot("after the clear alone");
+
+    // snapshot in the same write, then in a later one
+    push_cycle();
+    drain();
+    end_interval(CMD_END_INTERVAL, "up to a snapshot in the same write");
+    push_cycle();
+    drain();
+    take_snapshot("one emulated cycle after the snapshot and clear");
+    expect_evals(ENTRIES, "one emulated cycle after the snapshot and clear");
+  endtask
+
+  // beside the other commands, with events in flight
+  task automatic test_counter_clear_commands();
+    start_steady(9000);
+    core_cycles(200);
+
+    // timestamp clear
+    end_interval(32'h19, "with a timestamp clear");
+    core_cycles(300);
+    end_interval(CMD_END_INTERVAL, "during the clear");
+    core_cycles(100);
+    end_interval(32'h19, "with a clear command during the clear");
+    expect_register(ADDR_STATUS, 32'h1, 32'h3, "clear busy after counter clears");
+    wait_not_busy();
+    end_interval(CMD_END_INTERVAL, "to the end of the clear");
+    ahb_list.delete();
+    add_read(ADDR_LOG_COUNT);
+    for (int i = 0; i < 4; i++) add_log_read(reference().log_count * i / 4);
+    for (int i = 0; i < 8; i++) add_slot_read($urandom_range(SLOTS - 1));
+    host();
+
+    // log reset, with the log full
+    core_cycles(400);
+    end_interval(32'h1C, "with a log reset");
+    core_cycles(100);
+    end_interval(CMD_END_INTERVAL, "after the log reset");
+    expect_register(ADDR_STATUS, 32'h0, 32'h3, "no clear or BIST after a log reset");
+
+    // BIST
+    end_interval(32'h1A, "with BIST");
+    core_cycles(200);
+    end_interval(CMD_END_INTERVAL, "during BIST");
+    core_cycles(100);
+    end_interval(32'h1A, "with a BIST command during BIST");
+    core_cycles(100);
+    end_interval(32'h19, "with a clear command during BIST");
+    stop_filler();
+    ahb_list.delete();
+    add_read(ADDR_STATUS);
+    add_read(ADDR_LOG_COUNT);
+    add_slot_read(ENTRIES * 5 + 10);
+    host();
+    if (ahb_list[0].error || ahb_list[0].rdata[1:0] != 2'b10) fail("BIST not running alone after counter clears");
+    if (!ahb_list[2].error) fail("slot read during BIST answered OKAY after counter clears");
+
+    // BIST goes on, until a core reset
+    core_cycles(500);
+    expect_register(ADDR_STATUS, 32'h2, 32'h3, "BIST busy 500 cycles after counter clears");
+    reset_pulse(1, 0, RESET_NS);
+    wait (core_live);
+    expect_snapshots_zero("BIST ended by a core reset");
+    end_interval(CMD_END_INTERVAL, "from the core reset during BIST", 1);
+  endtask
+
+  task automatic test_counter_clear();
+    test_counter_clear_basic();
+    test_counter_clear_commands();
+  endtask
+
+  // Every lane on random tables and a valid bundle in every cycle, with enough unknown check points
+  // that the drop count carries out of its low byte in about one cycle of four. The span starts and
+  // ends on an idle event path, where its totals do not depend on the cycle in which an event counts.
+  task automatic test_counter_clear_load();
+    int intervals;
+    if (!$value$plusargs("intervals=%d", intervals)) intervals = 16;
+    counter_clear_start();
+    set_profile("heavy");
+    xsource_per_mille = 400;
+    unknown_per_mille = 200;
+    check_per_mille = 900;
+    stream_step = 0;
+    stream_on = 1;
+    core_cycles(300);
+    drain();
+    end_interval(CMD_END_INTERVAL, "span start", 1);
+    span_begin();
+    stream_on = 1;
+    for (int i = 0; i < intervals; i++) begin
+      core_cycles($urandom_range(20, 120));
+      end_interval(CMD_END_INTERVAL, $sformatf("%0d at full load", i));
+      span_add();
+    end
+    drain();
+    end_interval(CMD_END_INTERVAL, "span end", 1);
+    span_add();
+    span_check("full load");
+  endtask
+
+  // fabric resets: writes with ERROR, and those that acted
+  int fabric_errors;
+  int fabric_errors_acted;
+
+  // A counter clear with a reset pulse at a given core cycle of its transfer, counted from its address
+  // phase, and the first accesses after it. At a negative cycle the pulse starts ahead of the transfer.
+  task automatic counter_clear_in_reset(bit core_pin, bit fabric_pin, int offset, int first_gap);
+    longint sampled;
+    bit [31:0] cycles_before;
+    bit write_error;
+    cycles_before = snap_value[CNT_CYCLES];
+    start_filler();
+    ahb_list.delete();
+    add_write(ADDR_CONTROL, CMD_END_INTERVAL);
+    sampled = addresses_sampled;
+    fork
+      begin
+        if (offset < 0) core_cycles(-offset);
+        host_request(0);
+      end
+      begin
+        if (offset >= 0) begin
+          wait (addresses_sampled > sampled);
+          core_cycles(offset);
+        end
+        reset_pulse(core_pin, fabric_pin, RESET_NS, 1);
+      end
+    join
+    stop_filler();
+    host_request(2);
+    write_error = ahb_list[0].error;
+
+    ahb_list.delete();
+    add_read(ADDR_ID, first_gap);
+    add_read(ADDR_SNAP + 17'(4 * CNT_CYCLES));
+    add_read(ADDR_SNAP + 17'(4 * CNT_EVALS));
+    host_request(0);
+    if (core_pin) begin
+      for (int i = 1; i < 3; i++) begin
+        if (!ahb_list[i].error && ahb_list[i].rdata != 0) begin
+          fail($sformatf("%05x reads %0d after a core reset at cycle %0d of a counter clear", ahb_list[i].addr,
+                         ahb_list[i].rdata, offset));
+        end
+      end
+    end else if (write_error) begin
+      fabric_errors++;
+      if (ahb_list[1].rdata != cycles_before) fabric_errors_acted++;
+    end
+    if (trace_host) $display("counter clear with a %s reset at cycle %0d: error %0b, SNAP_CYCLES %0d, before %0d",
+                             core_pin ? "core" : "fabric", offset, write_error, ahb_list[1].rdata, cycles_before);
+    host_request(2);
+
+    // since the write, the reset or the last interval
+    end_interval(CMD_END_INTERVAL, "", 1);
+  endtask
+
+  task automatic test_counter_clear_resets();
+    longint length;
+    counter_clear_start(0);
+    core_cycles(20);
+    start_filler();
+    write_register(ADDR_CONTROL, CMD_END_INTERVAL);
+    stop_filler();
+    length = ahb_list[0].core_b - ahb_list[0].core_a;
+    read_snapshots();
+    $display("a counter clear write takes %0d core cycles", length);
+    fabric_errors = 0;
+    fabric_errors_acted = 0;
+    for (int offset = -3; offset <= length + 3; offset++) begin
+      counter_clear_in_reset(0, 1, offset, offset & 1);
+      counter_clear_in_reset(1, 0, offset, offset & 1);
+    end
+    $display("fabric resets: %0d counter clears ended with ERROR, %0d of them acted", fabric_errors, fabric_errors_acted);
+  endtask
+
+  // From the all-ones start the counts sit one below their wrap, so the first interval runs across
+  // it. The event counts are only known once a counter clear has restarted them.
+  task automatic check_power_up_interval();
+    end_interval(CMD_END_INTERVAL, "across the wrap", 1);
+    if (snap_value[CNT_CYCLES] > 32'h0010_0000) fail($sformatf("SNAP_CYCLES reads %08x across the wrap", snap_value[CNT_CYCLES]));
+    start_filler();
+    core_cycles(300);
+    stop_filler();
+    end_interval(CMD_END_INTERVAL, "after the wrap", 1);
+    core_cycles(8);
+  endtask
+
+  task automatic run_counter_clear_test(string name);
+    case (name)
+      "counter_clear": test_counter_clear();
+      "counter_clear_load": test_counter_clear_load();
+      "counter_clear_resets": test_counter_clear_resets();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // after the run's own test, from a seed of its own
+  task automatic run_chained_test();
+    string name;
+    int chained_seed;
+    if (!$value$plusargs("then=%s", name)) return;
+    if (!$value$plusargs("then_seed=%d", chained_seed)) chained_seed = 1;
+    void'($urandom(chained_seed));
+    $display("then test %s", name);
+    run_counter_clear_test(name);
+  endtask
diff --git a/tb/xpc_model.sv b/tb/xpc_model.sv
index 851bf33..b57e62b 100644
--- a/tb/xpc_model.sv
+++ b/tb/xpc_model.sv
@@ -22,6 +22,7 @@ package xpc_model_pkg;
   localparam bit [3:0] CMD_BIST = 4'b0010;
   localparam bit [3:0] CMD_LOG_RESET = 4'b0100;
   localparam bit [3:0] CMD_SNAPSHOT = 4'b1000;
+  localparam bit [4:0] CMD_COUNTER_CLEAR = 5'b10000;
 
   // counters in history and snapshot order
   localparam int CNT_CYCLES = 0;
@@ -34,6 +35,15 @@ package xpc_model_pkg;
   localparam int CNT_EVALS_DONE = 7;
   localparam int COUNTERS = 8;
 
+  // Command bits that each candidate applies at its own edge. A snapshot joins them only beside a
+  // counter clear, which acts at the same edge.
+  function automatic bit [4:0] forked_command(bit [31:0] data);
+    bit [4:0] command;
+    command = data[4:0] & (CMD_COUNTER_CLEAR | {1'b0, CMD_CLEAR | CMD_BIST | CMD_LOG_RESET});
+    if (data[4]) command[3] = data[3];
+    return command;
+  endfunction
+
   typedef struct packed {
     bit [5:0] lane;
     bit [6:0] step;
@@ -174,6 +184,28 @@ package xpc_model_pkg;
     xpc_range_t snapshot[$];
     bit snapshot_known;
 
+    // Counter intervals. The first five counts run over the current interval, and carried adds up
+    // the earlier ones since the core reset. The specification does not fix the cycle of an event
+    // closely enough for the model to place events next to a split, so the event counts of an
+    // interval are held to a range with either end moved by one cycle, from the totals two edges
+    // before the split edge, one edge before and at it. Drops at the start of a clear or BIST stay
+    // on the side of the split that the start opens.
+    bit [31:0] carried [5];
+    bit [31:0] total_older [5];
+    bit [31:0] total_newer [5];
+    bit [31:0] start_before [5];
+    bit [31:0] start_after [5];
+    bit [31:0] start_drops;
+    bit [31:0] ending_before [5];
+    bit boundary_open;
+    bit range_open;
+    bit interval_from_reset;
+    bit events_known;
+    bit [31:0] span_start [5];
+
+    // other command bits of a counter clear's write, for the next edge
+    bit [2:0] deferred;
+
     function new(longint start_edge);
       current_edge = start_edge - 1;
       first_edge = start_edge;
@@ -232,6 +264,21 @@ package xpc_model_pkg;
       bist_done = 0;
       for (int c = 0; c < COUNTERS; c++) count[c] = '0;
       snapshot_known = 0;
+      for (int c = 0; c < 5; c++) begin
+        carried[c] = '0;
+        total_older[c] = '0;
+        total_newer[c] = '0;
+        start_before[c] = '0;
+        start_after[c] = '0;
+        ending_before[c] = '0;
+        span_start[c] = '0;
+      end
+      start_drops = 0;
+      boundary_open = 0;
+      range_open = 0;
+      interval_from_reset = 1;
+      events_known = 1;
+      deferred = '0;
       for (int h = 0; h < HISTORY; h++) history[h] = '{value: count, status: 10'd1, busy: 1'b0};
     endfunction
 
@@ -243,6 +290,7 @@ package xpc_model_pkg;
       count[CNT_EMULATED] = 32'hFFFF_FFFF + 32'd1;
       count[CNT_EVALS] = {26'h3FF_FFFF + 26'd2, 6'd0};
       count[CNT_EVALS_DONE] = count[CNT_EVALS];
+      events_known = 0;
       for (int h = 0; h < HISTORY; h++) history[h].value = count;
     endfunction
 
@@ -279,8 +327,9 @@ package xpc_model_pkg;
     endfunction
 
     // a command that changes nothing here
-    function bit command_redundant(bit [3:0] command);
+    function bit command_redundant(bit [4:0] command);
       bit [3:0] acting;
+      if (command[4]) return 0;
       acting = command & (CMD_CLEAR | CMD_BIST | CMD_LOG_RESET);
       if (acting == CMD_CLEAR) return busy() || clear_pending;
       if (acting == CMD_BIST) return bist_active;
@@ -522,8 +571,76 @@ package xpc_model_pkg;
       log_count = 0;
     endfunction
 
-    // command bits act in the order snapshot, log reset, BIST, clear
-    function void command_stage(bit [3:0] command);
+    // A counter clear splits the counts ahead of every increment of its edge, so a snapshot beside
+    // it holds the counts up to the cycle before. The evaluations still in the pipeline leave the
+    // evaluated count below zero until they are done.
+    function void interval_stage(bit [4:0] command);
+      xpc_range_t range;
+      if (command[3]) begin
+        for (int c = 0; c < COUNTERS; c++) begin
+          range.low[c] = count[c];
+          range.high[c] = count[c];
+        end
+        if (interval_from_reset) begin
+          range.low[CNT_CYCLES] = count[CNT_CYCLES] - 3;
+          range.high[CNT_CYCLES] = count[CNT_CYCLES] + 3;
+        end
+        // the command path has no defined state at power-up
+        if (!events_known) range.low[CNT_EVALS] = count[CNT_EVALS] - 3 * LANES;
+        for (int c = CNT_TAKEN; c <= CNT_OVERFLOW; c++) begin
+          range.low[c] = total_older[c] - start_after[c];
+          if (c == CNT_DROPPED) range.low[c] += start_drops;
+          range.high[c] = range.low[c];
+          if (!events_known) begin
+            range.low[c] = '0;
+            range.high[c] = '1;
+          end
+        end
+        snapshot.delete();
+        snapshot.push_back(range);
+        snapshot_known = 1;
+        range_open = events_known;
+        ending_before = start_before;
+      end
+      for (int c = 0; c < 5; c++) carried[c] += count[c];
+      count[CNT_EVALS_DONE] -= count[CNT_EVALS];
+      for (int c = 0; c < 5; c++) count[c] = '0;
+      start_before = total_older;
+      boundary_open = 1;
+      interval_from_reset = 0;
+      events_known = 1;
+    endfunction
+
+    // totals at the split edge, once its increments are in
+    function void close_boundary(bit [31:0] drops_now);
+      for (int c = 0; c < 5; c++) start_after[c] = carried[c] + count[c];
+      start_drops = drops_now;
+      if (range_open) begin
+        for (int c = CNT_TAKEN; c <= CNT_OVERFLOW; c++) begin
+          snapshot[0].high[c] = start_after[c] - ending_before[c];
+          if (c == CNT_DROPPED) snapshot[0].high[c] -= drops_now;
+        end
+      end
+      boundary_open = 0;
+      range_open = 0;
+    endfunction
+
+    // span of whole intervals, from the last counter clear
+    function void mark_span();
+      span_start = carried;
+    endfunction
+
+    function bit [31:0] span_total(int which);
+      return carried[which] - span_start[which];
+    endfunction
+
+    function bit span_matches(bit [31:0] sum [5]);
+      for (int c = 0; c < 5; c++) if (span_total(c) != sum[c]) return 0;
+      return 1;
+    endfunction
+
+    // command bits act in the order snapshot, counter clear, log reset, BIST, clear
+    function void command_stage(bit [4:0] command);
       if (command[2]) empty_log();
       if (command[1] && !bist_active) begin
         empty_log();
@@ -544,7 +661,7 @@ package xpc_model_pkg;
 
     // One core edge; the bundle is the one sampled at this edge. A command acts after the edge's own
     // work, or with early set from the start of the cycle, so that a pending clear starts no frame.
-    function void tick(longint at_edge, bit valid, bit [6:0] step, bit [3199:0] data, bit [3:0] command, bit early = 0);
+    function void tick(longint at_edge, bit valid, bit [6:0] step, bit [3199:0] data, bit [4:0] command, bit early = 0);
       bit [7:0] has_event [TILES];
       xpc_event_t events [TILES][8];
       bit [7:0] arrived_valid;
@@ -553,16 +670,32 @@ package xpc_model_pkg;
       bit [63:0] offer [BANKS];
       xpc_read_t next_operands;
       bit bist_in_cycle;
+      bit clear_starting;
+      bit [31:0] dropped_before;
+      bit [31:0] drops_at_start;
       current_edge = at_edge;
+      if (command[4]) begin
+        interval_stage(command);
+      end else begin
+        command[2:0] |= deferred;
+        deferred = '0;
+      end
+      drops_at_start = 0;
 
+      clear_starting = 0;
       if (clear_pending && !bist_active && phase == 1'b0) begin
         clear_pending = 0;
         clear_active = 1;
         clear_last = current_edge + CLEAR_CYCLES - 1;
+        clear_starting = 1;
         wipe_slots();
       end
       if (current_edge == arm_edge) armed = '1;
-      if (early && command != 0) command_stage(command);
+      if (early && command != 0) begin
+        dropped_before = count[CNT_DROPPED];
+        command_stage(command);
+        drops_at_start += count[CNT_DROPPED] - dropped_before;
+      end
       bist_in_cycle = bist_active;
       for (int t = 0; t < TILES; t++) begin
         arrived_valid[t] = arriving[t];
@@ -581,7 +714,9 @@ package xpc_model_pkg;
 
       // event path
       tile_queues(has_event, events);
+      dropped_before = count[CNT_DROPPED];
       bank_stage(arrived_valid, arrived, offered, offer);
+      if (clear_starting) drops_at_start += count[CNT_DROPPED] - dropped_before;
       log_stage(offered, offer);
 
       // end of a clear or of BIST
@@ -594,7 +729,11 @@ package xpc_model_pkg;
         bist_done = 1;
         clear_pending = 1;
       end
-      if (!early && command != 0) command_stage(command);
+      if (!early && command != 0) begin
+        dropped_before = count[CNT_DROPPED];
+        command_stage(command);
+        drops_at_start += count[CNT_DROPPED] - dropped_before;
+      end
 
       // counters
       if (valid && step == 7'd0) count[CNT_EMULATED]++;
@@ -602,6 +741,9 @@ package xpc_model_pkg;
       if (valid) count[CNT_EVALS] += LANES;
       count[CNT_LOG_COUNT] = log_count;
       history[current_edge % HISTORY] = '{value: count, status: status(), busy: busy()};
+      if (boundary_open) close_boundary(drops_at_start);
+      total_older = total_newer;
+      for (int c = 0; c < 5; c++) total_newer[c] = carried[c] + count[c];
       phase = !phase;
 
       operands = next_operands;
@@ -711,6 +853,10 @@ package xpc_model_pkg;
       if (armed != other.armed || port != other.port || tile_input != other.tile_input) return 0;
       if (operands != other.operands || tile_alarm != other.tile_alarm) return 0;
       if (snapshot_known != other.snapshot_known || snapshot.size() != other.snapshot.size()) return 0;
+      if (carried != other.carried || span_start != other.span_start || deferred != other.deferred) return 0;
+      if (total_older != other.total_older || total_newer != other.total_newer) return 0;
+      if (start_before != other.start_before || start_after != other.start_after || start_drops != other.start_drops) return 0;
+      if (interval_from_reset != other.interval_from_reset || events_known != other.events_known) return 0;
       foreach (snapshot[i]) begin
         if (snapshot[i].low != other.snapshot[i].low || snapshot[i].high != other.snapshot[i].high) return 0;
       end
diff --git a/tb/xpc_top_tb.sv b/tb/xpc_top_tb.sv
index d724e6c..9e82d46 100644
--- a/tb/xpc_top_tb.sv
+++ b/tb/xpc_top_tb.sv
@@ -226,14 +226,14 @@ module xpc_top_tb;
   bit fork_open;
   bit fork_closing;
   bit fork_error;
-  bit [3:0] fork_command;
+  bit [4:0] fork_command;
   longint fork_last_edge;
   longint model_edge;
   bit core_live;
   bit model_hold;
   int most_candidates;
 
-  task automatic fork_begin(bit [3:0] command);
+  task automatic fork_begin(bit [4:0] command);
     fork_base = models;
     fork_base_kept.delete();
     foreach (fork_base[i]) fork_base_kept.push_back(0);
@@ -291,6 +291,13 @@ module xpc_top_tb;
             started.tick(at_edge, valid, step, data, fork_command, 1);
             models.push_back(started);
           end
+          // the other commands of a counter clear's write may act at the next edge
+          if (fork_command[4] && fork_command[2:0] != 0) begin
+            started = fork_base[i].clone();
+            started.deferred = fork_command[2:0];
+            started.tick(at_edge, valid, step, data, fork_command & (CMD_COUNTER_CLEAR | {1'b0, CMD_SNAPSHOT}));
+            models.push_back(started);
+          end
         end
         fork_base[i].tick(at_edge, valid, step, data, 4'd0);
       end
@@ -547,9 +554,9 @@ module xpc_top_tb;
     add_read(ADDR_LOG + 17'(8 * index + 4));
   endfunction
 
-  function automatic bit [3:0] acting_command(ahb_t transfer);
-    if (!transfer.write || transfer.addr != ADDR_CONTROL || transfer.size != 3'd2) return 4'd0;
-    return transfer.wdata[3:0] & (CMD_CLEAR | CMD_BIST | CMD_LOG_RESET);
+  function automatic bit [4:0] acting_command(ahb_t transfer);
+    if (!transfer.write || transfer.addr != ADDR_CONTROL || transfer.size != 3'd2) return 5'd0;
+    return forked_command(transfer.wdata);
   endfunction
 
   // runs the list back to back, the next address phase overlapping the current data phase
@@ -774,7 +781,7 @@ module xpc_top_tb;
       if (addr == ADDR_CONTROL && transfer.wdata[3]) begin
         foreach (models[i]) begin
           if (touched) models[i].snapshot_known = 0;
-          else models[i].snapshot_taken(transfer.core_a, transfer.core_b, transfer.error);
+          else if (!transfer.wdata[4]) models[i].snapshot_taken(transfer.core_a, transfer.core_b, transfer.error);
         end
       end
       return;
@@ -1043,6 +1050,7 @@ module xpc_top_tb;
   endtask
 
   `include "xpc_top_tests.svh"
+  `include "xpc_counter_clear_tests.svh"
 
   // run
 
diff --git a/tb/xpc_top_tests.svh b/tb/xpc_top_tests.svh
index d829b59..e7b8d83 100644
--- a/tb/xpc_top_tests.svh
+++ b/tb/xpc_top_tests.svh
@@ -57,8 +57,10 @@
       "saturation": test_saturation();
       "capture": test_capture();
       "shift": test_shift();
+      "counter_clear", "counter_clear_load", "counter_clear_resets": run_counter_clear_test(name);
       default: fail($sformatf("unknown test %s", name));
     endcase
+    run_chained_test();
   endtask
 
   function automatic ahb_t transfer_of(bit write, bit [16:0] addr, bit [31:0] wdata, bit [2:0] size, int gap);
@@ -615,6 +617,7 @@
     wait_directed();
     core_cycles(8);
     power_up_reads();
+    check_power_up_interval();
     power_up = 0;
   endtask
 
