`timescale 1ns/1ps

package xpc_model_pkg;

  localparam int LANES = 64;
  localparam int ENTRIES = 128;
  localparam int TILES = 8;
  localparam int BANKS = 4;
  localparam int SLOTS = LANES * ENTRIES;
  localparam int LOG_SIZE = 256;
  localparam int QUEUE_DEPTH = 16;
  localparam int LOG_QUEUE_DEPTH = 8;
  localparam int CLEAR_CYCLES = 2048;
  localparam int BIST_CYCLES = 20480;

  // writes from the fourth edge after a clear's last write see the entries armed
  localparam int ARM_DELAY = 4;

  localparam int HISTORY = 4096;

  localparam bit [3:0] CMD_CLEAR = 4'b0001;
  localparam bit [3:0] CMD_BIST = 4'b0010;
  localparam bit [3:0] CMD_LOG_RESET = 4'b0100;
  localparam bit [3:0] CMD_SNAPSHOT = 4'b1000;

  // counters in history and snapshot order
  localparam int CNT_CYCLES = 0;
  localparam int CNT_EVALS = 1;
  localparam int CNT_TAKEN = 2;
  localparam int CNT_DROPPED = 3;
  localparam int CNT_OVERFLOW = 4;
  localparam int CNT_EMULATED = 5;
  localparam int CNT_LOG_COUNT = 6;
  localparam int CNT_EVALS_DONE = 7;
  localparam int COUNTERS = 8;

  typedef struct packed {
    bit [5:0] lane;
    bit [6:0] step;
    bit [5:0] source;
    bit onset;
    bit check;
    bit [1:0] cycle_bits;
  } xpc_event_t;

  typedef struct {
    bit [31:0] value [COUNTERS];
    bit [9:0] status;
    bit busy;
  } xpc_sample_t;

  function automatic int tile_of(int lane);
    return 4 * (lane / 32) + lane % 4;
  endfunction

  function automatic bit [49:0] lane_word(bit [15:0] table_bits, bit [7:0] select0, bit [7:0] select1,
                                          bit [7:0] select2, bit [7:0] select3, bit x_source, bit check);
    return {check, x_source, select3, select2, select1, select0, table_bits};
  endfunction

  // four-state evaluation of one lane, with the unknown operands that the result depends on
  function automatic void evaluate(input bit [15:0] table_bits, input bit [3:0] value, input bit [3:0] unknown,
                                   output bit result_value, output bit result_unknown, output bit [3:0] relevant);
    bit [15:0] row_mask [4];
    bit [15:0] compatible;
    bit [15:0] ones;
    bit [15:0] zeros;
    bit [15:0] differs;
    row_mask[0] = 16'hAAAA;
    row_mask[1] = 16'hCCCC;
    row_mask[2] = 16'hF0F0;
    row_mask[3] = 16'hFF00;
    compatible = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      if (!unknown[i]) compatible &= value[i] ? row_mask[i] : ~row_mask[i];
    end
    ones = table_bits & compatible;
    zeros = ~table_bits & compatible;
    result_unknown = (ones != 0) && (zeros != 0);
    result_value = !result_unknown && (ones != 0);
    for (int i = 0; i < 4; i++) begin
      differs = (table_bits ^ (table_bits >> (1 << i))) & compatible & ~row_mask[i];
      relevant[i] = unknown[i] && (differs != 0);
    end
  endfunction


  typedef struct packed {
    bit valid;
    bit [6:0] step;
    bit [31:0] cycle;
    bit [3199:0] data;
  } xpc_bundle_t;

  typedef struct {
    bit [31:0] low [COUNTERS];
    bit [31:0] high [COUNTERS];
  } xpc_range_t;

  typedef struct packed {
    bit valid;
    bit [6:0] step;
    bit [31:0] cycle;
    bit [LANES-1:0] value;
    bit [LANES-1:0] unknown;
    bit [LANES-1:0] check;
    bit [6*LANES-1:0] source;
  } xpc_read_t;

  class xpc_model;

    // net state
    bit [ENTRIES-1:0] entry_value [LANES];
    bit [ENTRIES-1:0] entry_unknown [LANES];
    bit [ENTRIES-1:0] armed;
    bit [LANES-1:0] result_value;
    bit [LANES-1:0] result_unknown;
    bit [LANES-1:0] seen_value [4];
    bit [LANES-1:0] seen_unknown [4];

    // pipeline
    xpc_bundle_t port;
    xpc_bundle_t tile_input;
    xpc_read_t operands;
    bit [LANES-1:0] tile_alarm;
    bit [LANES-1:0] xalarm;

    // tile queues and senders
    xpc_event_t queue [TILES][QUEUE_DEPTH];
    int queue_head [TILES];
    int queue_count [TILES];
    bit sender_busy [TILES];
    int sender_beat [TILES];
    xpc_event_t sender_event [TILES];
    bit arriving [TILES];
    xpc_event_t arriving_event [TILES];

    // bank intake
    bit holding_valid [TILES];
    xpc_event_t holding_event [TILES];
    bit frame_valid [BANKS];
    xpc_event_t frame_event [BANKS];
    bit [31:0] frame_emulated [BANKS];
    bit took_second [BANKS];
    bit phase;
    bit [38:0] slot [SLOTS];
    bit [38:0] slot_before [SLOTS];
    longint slot_edge [SLOTS];

    // log
    bit [63:0] log_record [LOG_SIZE];
    bit [63:0] log_before [LOG_SIZE];
    longint log_edge [LOG_SIZE];
    int log_count;
    bit [63:0] log_queue [LOG_QUEUE_DEPTH];
    int log_queue_head;
    int log_queue_count;

    // clear and BIST
    bit clear_pending;
    bit clear_active;
    longint clear_last;
    longint arm_edge;
    bit bist_active;
    longint bist_last;
    bit bist_done;

    // counters and their recent history
    bit [31:0] count [COUNTERS];
    longint current_edge;
    longint first_edge;
    xpc_sample_t history [HISTORY];

    // snapshot registers as ranges, one set for each snapshot write that may or may not have acted
    xpc_range_t snapshot[$];
    bit snapshot_known;

    function new(longint start_edge);
      current_edge = start_edge - 1;
      first_edge = start_edge;
      for (int l = 0; l < LANES; l++) begin
        entry_value[l] = '0;
        entry_unknown[l] = '0;
      end
      armed = '0;
      result_value = '0;
      result_unknown = '0;
      for (int i = 0; i < 4; i++) begin
        seen_value[i] = '0;
        seen_unknown[i] = '0;
      end
      port = '0;
      tile_input = '0;
      operands = '0;
      tile_alarm = '0;
      xalarm = '0;
      for (int t = 0; t < TILES; t++) begin
        queue_head[t] = 0;
        queue_count[t] = 0;
        sender_busy[t] = 0;
        sender_beat[t] = 0;
        sender_event[t] = '0;
        arriving[t] = 0;
        arriving_event[t] = '0;
        holding_valid[t] = 0;
        holding_event[t] = '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        frame_valid[b] = 0;
        frame_event[b] = '0;
        frame_emulated[b] = '0;
        took_second[b] = 1;
      end
      phase = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot[s] = '0;
        slot_before[s] = '0;
        slot_edge[s] = start_edge;
      end
      for (int i = 0; i < LOG_SIZE; i++) begin
        log_record[i] = '0;
        log_before[i] = '0;
        log_edge[i] = start_edge;
      end
      log_count = 0;
      log_queue_head = 0;
      log_queue_count = 0;
      clear_pending = 1;
      clear_active = 0;
      clear_last = 0;
      arm_edge = -1;
      bist_active = 0;
      bist_last = 0;
      bist_done = 0;
      for (int c = 0; c < COUNTERS; c++) count[c] = '0;
      snapshot_known = 0;
      for (int h = 0; h < HISTORY; h++) history[h] = '{value: count, status: 10'd1, busy: 1'b0};
    endfunction

    // Every register at one leaves each counter one count below its wrap, with valid bundles still
    // in the port and tick registers. The model counts a bundle where it is sampled, so it takes
    // those counts at once, two for the bundle counter and one step-0 bundle for the emulated cycle.
    function void power_up_at_ones();
      count[CNT_CYCLES] = '1;
      count[CNT_EMULATED] = 32'hFFFF_FFFF + 32'd1;
      count[CNT_EVALS] = {26'h3FF_FFFF + 26'd2, 6'd0};
      count[CNT_EVALS_DONE] = count[CNT_EVALS];
      for (int h = 0; h < HISTORY; h++) history[h].value = count;
    endfunction

    function xpc_model clone();
      xpc_model copy;
      copy = new this;
      return copy;
    endfunction

    function bit [9:0] status();
      bit [9:0] value;
      value = '0;
      value[0] = clear_pending || clear_active;
      value[1] = bist_active;
      value[2] = bist_done;
      value[9] = (log_count == LOG_SIZE);
      return value;
    endfunction

    function bit busy();
      return clear_active || bist_active;
    endfunction

    // nothing left anywhere on the event path
    function bit idle();
      if (port.valid || tile_input.valid || operands.valid) return 0;
      for (int t = 0; t < TILES; t++) begin
        if (queue_count[t] != 0 || sender_busy[t] || arriving[t] || holding_valid[t]) return 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (frame_valid[b]) return 0;
      end
      return log_queue_count == 0;
    endfunction

    // a command that changes nothing here
    function bit command_redundant(bit [3:0] command);
      bit [3:0] acting;
      acting = command & (CMD_CLEAR | CMD_BIST | CMD_LOG_RESET);
      if (acting == CMD_CLEAR) return busy() || clear_pending;
      if (acting == CMD_BIST) return bist_active;
      return acting == 0;
    endfunction

    function void operand(int lane, bit [7:0] code, output bit value, output bit unknown, output bit [5:0] source);
      if (code < ENTRIES) begin
        value = entry_value[lane][code[6:0]];
        unknown = entry_unknown[lane][code[6:0]];
        source = lane[5:0];
      end else if (code < 8'd192) begin
        value = seen_value[3][code[5:0]];
        unknown = seen_unknown[3][code[5:0]];
        source = code[5:0];
      end else begin
        value = 0;
        unknown = 1;
        source = lane[5:0];
      end
    endfunction

    // read stage of the bundle in the tile input register, on the state before this edge
    function xpc_read_t read_stage();
      xpc_read_t stage;
      bit [49:0] word;
      bit [3:0] value;
      bit [3:0] unknown;
      bit [5:0] source [4];
      bit [3:0] relevant;
      bit out_value;
      bit out_unknown;
      bit [5:0] out_source;
      stage = '0;
      stage.valid = tile_input.valid;
      stage.step = tile_input.step;
      stage.cycle = tile_input.cycle;
      if (!tile_input.valid) return stage;
      for (int l = 0; l < LANES; l++) begin
        word = tile_input.data[50 * l +: 50];
        for (int i = 0; i < 4; i++) operand(l, word[16 + 8 * i +: 8], value[i], unknown[i], source[i]);
        evaluate(word[15:0], value, unknown, out_value, out_unknown, relevant);
        out_source = l[5:0];
        if (word[48]) begin
          out_value = 0;
          out_unknown = 1;
        end else if (out_unknown) begin
          for (int i = 3; i >= 0; i--) begin
            if (relevant[i]) out_source = source[i];
          end
        end
        stage.value[l] = out_value;
        stage.unknown[l] = out_unknown;
        stage.source[6 * l +: 6] = out_source;
        stage.check[l] = word[49];
      end
      return stage;
    endfunction

    // evaluation stage: write entries and results, collect events per tile in local lane order
    function void write_stage(output bit [7:0] has_event [TILES], output xpc_event_t events [TILES][8]);
      bit onset;
      bit check;
      bit [LANES-1:0] alarm;
      int tile;
      int local_lane;
      alarm = '0;
      for (int t = 0; t < TILES; t++) begin
        has_event[t] = '0;
        for (int j = 0; j < 8; j++) events[t][j] = '0;
      end
      if (operands.valid) begin
        for (int l = 0; l < LANES; l++) begin
          // the old value is the entry as this write finds it, which differs from the
          // operand read when the bundle just ahead wrote the same entry
          onset = operands.unknown[l] && (!entry_unknown[l][operands.step] || armed[operands.step]);
          entry_value[l][operands.step] = operands.value[l];
          entry_unknown[l][operands.step] = operands.unknown[l];
          check = operands.unknown[l] && operands.check[l];
          alarm[l] = check;
          if (onset || check) begin
            tile = tile_of(l);
            local_lane = (l % 32) / 4;
            has_event[tile][local_lane] = 1;
            events[tile][local_lane] = '{lane: l[5:0], step: operands.step, source: operands.source[6 * l +: 6],
                                         onset: onset, check: check, cycle_bits: operands.cycle[1:0]};
          end
        end
        result_value = operands.value;
        result_unknown = operands.unknown;
        armed[operands.step] = 0;
        count[CNT_EVALS_DONE] += LANES;
      end
      xalarm = tile_alarm;
      tile_alarm = alarm;
    endfunction

    function void tile_queues(bit [7:0] has_event [TILES], xpc_event_t events [TILES][8]);
      bit last_beat;
      for (int t = 0; t < TILES; t++) begin
        last_beat = sender_busy[t] && sender_beat[t] == 3;
        arriving[t] = last_beat;
        if (last_beat) arriving_event[t] = sender_event[t];
        if (!sender_busy[t] || last_beat) begin
          if (queue_count[t] != 0) begin
            sender_event[t] = queue[t][queue_head[t]];
            queue_head[t] = (queue_head[t] + 1) % QUEUE_DEPTH;
            queue_count[t]--;
            sender_busy[t] = 1;
            sender_beat[t] = 0;
          end else begin
            sender_busy[t] = 0;
          end
        end else begin
          sender_beat[t]++;
        end
        for (int j = 0; j < 8; j++) begin
          if (has_event[t][j]) begin
            if (queue_count[t] < QUEUE_DEPTH) begin
              queue[t][(queue_head[t] + queue_count[t]) % QUEUE_DEPTH] = events[t][j];
              queue_count[t]++;
            end else begin
              count[CNT_DROPPED]++;
            end
          end
        end
      end
    endfunction

    // from the emulated count of the phase-0 cycle that took the event
    function bit [31:0] rebuild_cycle(bit [31:0] emulated, bit [1:0] cycle_bits);
      return emulated - ((emulated - {30'd0, cycle_bits}) & 32'd3);
    endfunction

    // holding registers and two-cycle frames, giving the check events offered to the log queue
    function void bank_stage(input bit [7:0] arrived_valid, input xpc_event_t arrived [TILES],
                             output bit [3:0] offered, output bit [63:0] offer [BANKS]);
      int first;
      int pick;
      int index;
      bit [31:0] cycle;
      xpc_event_t event_taken;
      offered = '0;
      for (int b = 0; b < BANKS; b++) begin
        offer[b] = '0;
        first = 2 * b;
        if (clear_active || bist_active) begin
          for (int k = 0; k < 2; k++) begin
            if (holding_valid[first + k]) count[CNT_DROPPED]++;
            holding_valid[first + k] = 0;
            if (arrived_valid[first + k]) count[CNT_DROPPED]++;
          end
          frame_valid[b] = 0;
          continue;
        end
        if (phase == 1'b0 && !clear_pending) begin
          pick = -1;
          if (holding_valid[first] && holding_valid[first + 1]) pick = took_second[b] ? first : first + 1;
          else if (holding_valid[first]) pick = first;
          else if (holding_valid[first + 1]) pick = first + 1;
          if (pick >= 0) begin
            frame_valid[b] = 1;
            frame_event[b] = holding_event[pick];
            frame_emulated[b] = count[CNT_EMULATED];
            holding_valid[pick] = 0;
            took_second[b] = (pick == first + 1);
            count[CNT_TAKEN]++;
          end
        end else if (frame_valid[b]) begin
          event_taken = frame_event[b];
          cycle = rebuild_cycle(frame_emulated[b], event_taken.cycle_bits);
          index = ENTRIES * event_taken.lane + event_taken.step;
          if (event_taken.onset && !slot[index][38]) begin
            slot_before[index] = slot[index];
            slot[index] = {1'b1, event_taken.source, cycle};
            slot_edge[index] = current_edge;
          end
          if (event_taken.check) begin
            offered[b] = 1;
            offer[b] = {cycle, 12'd0, event_taken.onset, event_taken.source, event_taken.step, event_taken.lane};
          end
          frame_valid[b] = 0;
        end
        for (int k = 0; k < 2; k++) begin
          if (arrived_valid[first + k]) begin
            if (holding_valid[first + k]) begin
              count[CNT_DROPPED]++;
            end else begin
              holding_valid[first + k] = 1;
              holding_event[first + k] = arrived[first + k];
            end
          end
        end
      end
    endfunction

    // the intake sees the occupancy at the start of the cycle, before the cycle's own write
    function void log_stage(bit [3:0] offered, bit [63:0] offer [BANKS]);
      int queued;
      int accepted;
      bit [63:0] accepted_record [4];
      if (bist_active) return;
      queued = log_queue_count;
      accepted = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (!offered[b]) continue;
        if (queued + accepted < LOG_QUEUE_DEPTH && log_count + queued + accepted < LOG_SIZE) begin
          accepted_record[accepted] = offer[b];
          accepted++;
        end else begin
          count[CNT_OVERFLOW]++;
        end
      end
      if (log_queue_count != 0) begin
        log_before[log_count] = log_record[log_count];
        log_record[log_count] = log_queue[log_queue_head];
        log_edge[log_count] = current_edge;
        log_count++;
        log_queue_head = (log_queue_head + 1) % LOG_QUEUE_DEPTH;
        log_queue_count--;
      end
      for (int i = 0; i < accepted; i++) begin
        log_queue[(log_queue_head + log_queue_count) % LOG_QUEUE_DEPTH] = accepted_record[i];
        log_queue_count++;
      end
    endfunction

    function void wipe_slots();
      for (int s = 0; s < SLOTS; s++) begin
        slot_before[s] = slot[s];
        slot[s] = '0;
        slot_edge[s] = current_edge;
      end
    endfunction

    function void empty_log();
      log_queue_count = 0;
      log_queue_head = 0;
      log_count = 0;
    endfunction

    // command bits act in the order snapshot, log reset, BIST, clear
    function void command_stage(bit [3:0] command);
      if (command[2]) empty_log();
      if (command[1] && !bist_active) begin
        empty_log();
        for (int t = 0; t < TILES; t++) begin
          if (holding_valid[t]) count[CNT_DROPPED]++;
          holding_valid[t] = 0;
        end
        for (int b = 0; b < BANKS; b++) frame_valid[b] = 0;
        clear_pending = 0;
        clear_active = 0;
        bist_active = 1;
        bist_done = 0;
        bist_last = current_edge + BIST_CYCLES;
        wipe_slots();
      end
      if (command[0] && !bist_active && !clear_active) clear_pending = 1;
    endfunction

    // One core edge; the bundle is the one sampled at this edge. A command acts after the edge's own
    // work, or with early set from the start of the cycle, so that a pending clear starts no frame.
    function void tick(longint at_edge, bit valid, bit [6:0] step, bit [3199:0] data, bit [3:0] command, bit early = 0);
      bit [7:0] has_event [TILES];
      xpc_event_t events [TILES][8];
      bit [7:0] arrived_valid;
      xpc_event_t arrived [TILES];
      bit [3:0] offered;
      bit [63:0] offer [BANKS];
      xpc_read_t next_operands;
      bit bist_in_cycle;
      current_edge = at_edge;

      if (clear_pending && !bist_active && phase == 1'b0) begin
        clear_pending = 0;
        clear_active = 1;
        clear_last = current_edge + CLEAR_CYCLES - 1;
        wipe_slots();
      end
      if (current_edge == arm_edge) armed = '1;
      if (early && command != 0) command_stage(command);
      bist_in_cycle = bist_active;
      for (int t = 0; t < TILES; t++) begin
        arrived_valid[t] = arriving[t];
        arrived[t] = arriving_event[t];
      end

      // pipeline
      next_operands = read_stage();
      write_stage(has_event, events);
      for (int i = 3; i > 0; i--) begin
        seen_value[i] = seen_value[i - 1];
        seen_unknown[i] = seen_unknown[i - 1];
      end
      seen_value[0] = result_value;
      seen_unknown[0] = result_unknown;

      // event path
      tile_queues(has_event, events);
      bank_stage(arrived_valid, arrived, offered, offer);
      log_stage(offered, offer);

      // end of a clear or of BIST
      if (clear_active && current_edge == clear_last) begin
        clear_active = 0;
        arm_edge = current_edge + ARM_DELAY;
      end
      if (bist_in_cycle && current_edge == bist_last) begin
        bist_active = 0;
        bist_done = 1;
        clear_pending = 1;
      end
      if (!early && command != 0) command_stage(command);

      // counters
      if (valid && step == 7'd0) count[CNT_EMULATED]++;
      count[CNT_CYCLES]++;
      if (valid) count[CNT_EVALS] += LANES;
      count[CNT_LOG_COUNT] = log_count;
      history[current_edge % HISTORY] = '{value: count, status: status(), busy: busy()};
      phase = !phase;

      operands = next_operands;
      tile_input = port;
      port = '{valid: valid, step: step, cycle: count[CNT_EMULATED], data: data};
    endfunction

    // windowed checks of host reads, which act in one core cycle between edges low and high

    function xpc_sample_t sample_at(longint at_edge);
      if (at_edge > current_edge) at_edge = current_edge;
      if (at_edge < first_edge) at_edge = first_edge;
      if (at_edge < current_edge - HISTORY + 1) at_edge = current_edge - HISTORY + 1;
      return history[at_edge % HISTORY];
    endfunction

    function bit busy_somewhere(longint low, longint high, output bit idle_somewhere);
      bit any_busy;
      xpc_sample_t sample;
      any_busy = 0;
      idle_somewhere = 0;
      for (longint k = low; k <= high; k++) begin
        sample = sample_at(k);
        if (sample.busy) any_busy = 1;
        else idle_somewhere = 1;
      end
      return any_busy;
    endfunction

    function bit counter_in_window(int which, bit [31:0] value, longint low, longint high);
      for (longint k = low; k <= high; k++) begin
        if (sample_at(k).value[which] == value) return 1;
      end
      return 0;
    endfunction

    function bit status_in_window(bit [31:0] value, longint low, longint high);
      xpc_sample_t sample;
      for (longint k = low; k <= high; k++) begin
        sample = sample_at(k);
        if (value == {22'd0, sample.status}) return 1;
      end
      return 0;
    endfunction

    // answer of a slot read: error, or one of the slot's values within the window
    function bit slot_read_ok(int index, bit error, bit [31:0] low_word, bit [31:0] high_word, longint low, longint high);
      bit any_busy;
      bit idle_somewhere;
      bit [38:0] word;
      any_busy = busy_somewhere(low, high, idle_somewhere);
      if (error) return any_busy;
      if (!idle_somewhere) return 0;
      word = {high_word[6:0], low_word};
      if (high_word[31:7] != 0) return 0;
      if (word == slot[index]) return 1;
      return slot_edge[index] > low && word == slot_before[index];
    endfunction

    function bit log_read_ok(int index, bit error, bit [31:0] low_word, bit [31:0] high_word, longint low, longint high);
      bit any_busy;
      bit idle_somewhere;
      any_busy = busy_somewhere(low, high, idle_somewhere);
      if (error) return any_busy;
      if (!idle_somewhere) return 0;
      if ({low_word, high_word} == log_record[index]) return 1;
      return log_edge[index] > low && {low_word, high_word} == log_before[index];
    endfunction

    // snapshot registers, where counters may lag the model by up to two edges and cycles by three either way
    function void snapshot_taken(longint low, longint high, bit maybe_not);
      xpc_range_t range;
      xpc_sample_t early;
      xpc_sample_t late;
      if (maybe_not && !snapshot_known) return;
      early = sample_at(low - 3);
      late = sample_at(high);
      for (int c = 0; c < COUNTERS; c++) begin
        range.low[c] = early.value[c];
        range.high[c] = late.value[c];
      end
      range.low[CNT_EVALS] = early.value[CNT_EVALS_DONE];
      range.low[CNT_CYCLES] = range.low[CNT_CYCLES] - 3;
      range.high[CNT_CYCLES] = range.high[CNT_CYCLES] + 3;
      if (!maybe_not) snapshot.delete();
      if (snapshot.size() < 8) snapshot.push_back(range);
      snapshot_known = 1;
    endfunction

    function bit snapshot_ok(int which, bit [31:0] value);
      if (!snapshot_known) return 1;
      foreach (snapshot[i]) begin
        // unsigned distances, so that a range across the wrap still holds
        if (value - snapshot[i].low[which] <= snapshot[i].high[which] - snapshot[i].low[which]) return 1;
      end
      return 0;
    endfunction

    // states that will behave alike from here on
    function bit same_as(xpc_model other);
      if (count != other.count || phase != other.phase || log_count != other.log_count) return 0;
      if (clear_pending != other.clear_pending || clear_active != other.clear_active) return 0;
      if (clear_active && clear_last != other.clear_last) return 0;
      if (arm_edge != other.arm_edge && (arm_edge > current_edge || other.arm_edge > current_edge)) return 0;
      if (bist_active != other.bist_active || bist_done != other.bist_done) return 0;
      if (bist_active && bist_last != other.bist_last) return 0;
      if (armed != other.armed || port != other.port || tile_input != other.tile_input) return 0;
      if (operands != other.operands || tile_alarm != other.tile_alarm) return 0;
      if (snapshot_known != other.snapshot_known || snapshot.size() != other.snapshot.size()) return 0;
      foreach (snapshot[i]) begin
        if (snapshot[i].low != other.snapshot[i].low || snapshot[i].high != other.snapshot[i].high) return 0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (queue_count[t] != other.queue_count[t] || sender_busy[t] != other.sender_busy[t]) return 0;
        if (sender_busy[t] && (sender_beat[t] != other.sender_beat[t] || sender_event[t] != other.sender_event[t])) return 0;
        if (arriving[t] != other.arriving[t] || holding_valid[t] != other.holding_valid[t]) return 0;
        if (arriving[t] && arriving_event[t] != other.arriving_event[t]) return 0;
        if (holding_valid[t] && holding_event[t] != other.holding_event[t]) return 0;
        for (int i = 0; i < queue_count[t]; i++) begin
          if (queue[t][(queue_head[t] + i) % QUEUE_DEPTH] != other.queue[t][(other.queue_head[t] + i) % QUEUE_DEPTH]) return 0;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (frame_valid[b] != other.frame_valid[b] || took_second[b] != other.took_second[b]) return 0;
        if (frame_valid[b] && (frame_event[b] != other.frame_event[b] || frame_emulated[b] != other.frame_emulated[b])) return 0;
      end
      if (log_queue_count != other.log_queue_count) return 0;
      for (int i = 0; i < log_queue_count; i++) begin
        if (log_queue[(log_queue_head + i) % LOG_QUEUE_DEPTH] != other.log_queue[(other.log_queue_head + i) % LOG_QUEUE_DEPTH]) return 0;
      end
      for (int i = 0; i < log_count; i++) begin
        if (log_record[i] != other.log_record[i]) return 0;
      end
      if (result_value != other.result_value || result_unknown != other.result_unknown) return 0;
      for (int i = 0; i < 4; i++) begin
        if (seen_value[i] != other.seen_value[i] || seen_unknown[i] != other.seen_unknown[i]) return 0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (entry_value[l] != other.entry_value[l] || entry_unknown[l] != other.entry_unknown[l]) return 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot[s] != other.slot[s]) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
