  // traffic mixes, in lane steps per thousand
  task automatic set_profile(string name);
    mask_tables = 0;
    stream_lanes = '1;
    case (name)
      "quiet": begin
        xsource_per_mille = 0;
        unknown_per_mille = 0;
        broadcast_per_mille = 300;
        check_per_mille = 50;
      end
      "light": begin
        xsource_per_mille = 2;
        unknown_per_mille = 2;
        broadcast_per_mille = 250;
        check_per_mille = 30;
      end
      "medium": begin
        xsource_per_mille = 10;
        unknown_per_mille = 10;
        broadcast_per_mille = 300;
        check_per_mille = 60;
      end
      "heavy": begin
        xsource_per_mille = 60;
        unknown_per_mille = 60;
        broadcast_per_mille = 300;
        check_per_mille = 250;
      end
      "masked": begin
        mask_tables = 1;
        xsource_per_mille = 30;
        unknown_per_mille = 30;
        broadcast_per_mille = 400;
        check_per_mille = 120;
      end
      "saturation": begin
        xsource_per_mille = 1000;
        unknown_per_mille = 0;
        broadcast_per_mille = 300;
        check_per_mille = 1000;
      end
      default: fail($sformatf("unknown profile %s", name));
    endcase
  endtask

  task automatic run_test(string name);
    make_reset_reads();
    case (name)
      "review": test_review();
      "rearm": test_rearm();
      "host": test_host();
      "bist": test_bist();
      "random": test_random();
      "resets": test_resets();
      "workload": test_workload();
      "saturation": test_saturation();
      "capture": test_capture();
      "shift": test_shift();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic ahb_t transfer_of(bit write, bit [16:0] addr, bit [31:0] wdata, bit [2:0] size, int gap);
    return '{write: write, addr: addr, wdata: wdata, size: size, gap: gap, rdata: 32'd0, error: 1'b0,
             core_a: 0, core_b: 0, fabric_a: 0, fabric_d: 0};
  endfunction

  // every lane reads a broadcast or its own entry at a check point, all known 0 right after a reset
  bit [3199:0] reset_reads [10];

  function automatic void make_reset_reads();
    for (int s = 0; s < 10; s++) begin
      reset_reads[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (l % 2 == 0) reset_reads[s][50 * l +: 50] = lane_word(16'hAAAA, 8'(128 + (l + 7 + s) % 64), 8'(128 + l), 8'd0, 8'd0, 0, 1);
        else reset_reads[s][50 * l +: 50] = lane_word(16'hAAAA, 8'((3 * l + s) % ENTRIES), 8'(128 + s), 8'd0, 8'd0, 0, 1);
      end
    end
  endfunction

  task automatic push_reset_reads();
    for (int s = 0; s < 10; s++) push_bundle(7'(s), reset_reads[s]);
  endtask

  // lane 5 is an X source at steps 10 to 19, lane 40 reads it through the broadcast at step 20
  function automatic void unknown_pair_steps();
    clear_steps();
    for (int s = 10; s < 20; s++) set_lane(s, 5, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
    set_lane(20, 40, lane_word(16'hAAAA, 8'(128 + 5), 8'd0, 8'd0, 8'd0, 0, 1));
  endfunction

  task automatic check_register_map();
    ahb_list.delete();
    add_read(ADDR_ID);
    add_write(ADDR_ID, 32'h0);
    add_read(ADDR_ID, 2);
    add_read(ADDR_CONTROL);
    add_write(ADDR_LOG_COUNT, 32'h55);
    add_read(ADDR_LOG_COUNT);
    add_write(ADDR_CYCLE, 32'h77);
    add_read(ADDR_CYCLE);
    add_write(ADDR_SNAP, 32'h1);
    add_write(ADDR_STATUS, 32'h3);
    add_read(ADDR_STATUS);
    host();

    // outside the map, or not a word
    ahb_list.delete();
    add_read(17'h00014);
    add_read(17'h0001C);
    add_read(17'h00034);
    add_read(17'h00100, 1);
    add_read(17'h00FFC);
    add_read(17'h01800);
    add_read(17'h08000, 2);
    add_read(17'h0FFFC);
    add_write(17'h00040, 32'h1);
    add_write(ADDR_CONTROL, 32'h2, 0, 3'd0);
    ahb_list.push_back(transfer_of(0, ADDR_ID, 32'd0, 3'd1, 0));
    ahb_list.push_back(transfer_of(0, ADDR_CYCLE, 32'd0, 3'd3, 0));
    add_read(ADDR_ID);
    add_read(ADDR_STATUS, 3);
    host();
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "no BIST from a byte write");
  endtask

  // source lane: table 0xCACA picks op1 when op2 = 1 and op3 = 0
  task automatic check_source_rule();
    bit [31:0] cycle;
    clear_steps();
    for (int s = 0; s < 10; s++) begin
      set_lane(s, 3, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
      set_lane(s, 9, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
    end
    for (int l = 20; l < 24; l++) begin
      set_lane(1, l, lane_word(16'hFFFF, 8'd0, 8'd0, 8'd0, 8'd0, 0, 0));
      set_lane(2, l, lane_word(16'h0000, 8'd0, 8'd0, 8'd0, 8'd0, 0, 0));
    end
    set_lane(10, 20, lane_word(16'hCACA, 8'(128 + 3), 8'(128 + 9), 8'd1, 8'd2, 0, 1));
    set_lane(11, 21, lane_word(16'h6666, 8'(128 + 3), 8'(128 + 9), 8'd1, 8'd2, 0, 1));
    set_lane(12, 22, lane_word(16'hCACA, 8'(128 + 3), 8'(128 + 9), 8'd2, 8'd2, 0, 1));
    set_lane(13, 23, lane_word(16'hCACA, 8'd200, 8'(128 + 9), 8'd1, 8'd2, 0, 1));
    wait_directed();
    cycle = emulated_now() + 1;
    push_cycle();
    drain();
    expect_slot(20, 10, 1, 6'd9, cycle, "table CACA, op0 lane 3, op1 lane 9");
    expect_slot(21, 11, 1, 6'd3, cycle, "both operands relevant");
    expect_slot(22, 12, 1, 6'd3, cycle, "table CACA with op2 = 0");
    expect_slot(23, 13, 1, 6'd9, cycle, "unknown code not relevant");
    expect_slot(3, 0, 1, 6'd3, cycle, "X source");
  endtask

  // Unknown operands that the table masks or needs, in every lane of tile 0 (global lanes 0, 4, ..., 28).
  // There entry 1 is unknown, entry 2 known 1 and entry 3 known 0. A broadcast read sees the result of
  // the bundle five steps ahead, so lanes 35, 39, 43 and 47 are X sources at that step, while lane 51
  // broadcasts a known 1 and lane 55 a known 0 throughout. A source of -1 stands for the own lane.
  typedef struct {
    string name;
    bit [15:0] table_bits;
    bit [7:0] select [4];
    int source;
    int step;
  } masking_case_t;

  task automatic check_source_masking();
    bit [31:0] first;
    bit [31:0] cycle;
    int base;
    int lane;
    int source;
    int index;
    bit [31:0] slot_low;
    bit [31:0] slot_high;
    bit [31:0] log_low;
    bit [31:0] log_high;
    bit error;
    int x_lanes [4] = '{35, 39, 43, 47};
    bit [7:0] own_x = 8'd1;
    bit [7:0] own_one = 8'd2;
    bit [7:0] own_zero = 8'd3;
    bit [7:0] bcast_one = 8'(128 + 51);
    bit [7:0] bcast_zero = 8'(128 + 55);
    masking_case_t cases [6];

    // rows are op0 + 2 op1 + 4 op2 + 8 op3
    cases[0] = '{"op0 to op2 own and masked, op3 broadcast", 16'hFF00, '{own_x, own_x, own_x, 8'(128 + 35)}, 35, 24};
    cases[1] = '{"op0 to op2 broadcast and masked, op3 own", 16'hFF00, '{8'(128 + 35), 8'(128 + 39), 8'(128 + 43), own_x}, -1, 56};
    cases[2] = '{"op0 broadcast, needed with op3 at 1", 16'hAA00, '{8'(128 + 35), own_zero, own_one, own_x}, 35, 88};
    cases[3] = '{"op0 own, needed with op3 at 0", 16'h00AA, '{own_x, bcast_zero, bcast_one, 8'(128 + 47)}, -1, 120};
    cases[4] = '{"op1 broadcast, needed with op3 at 1", 16'h0800, '{own_one, 8'(128 + 39), bcast_zero, own_x}, 39, 28};
    cases[5] = '{"op2 own, needed with op3 at 0", 16'h0020, '{bcast_one, own_zero, own_x, 8'(128 + 43)}, -1, 60};

    // bursts of eight events 32 steps apart, which the tile's sender empties before the next
    wait_directed();
    first = emulated_now() + 1;
    base = reference().log_count;
    for (int c = 0; c < 2; c++) begin
      clear_steps();
      for (int s = 0; s < ENTRIES; s++) set_lane(s, 51, lane_word(16'hFFFF, 8'd0, 8'd0, 8'd0, 8'd0, 0, 0));
      for (int j = 0; j < 8; j++) begin
        set_lane(1, 4 * j, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
        set_lane(2, 4 * j, lane_word(16'hFFFF, 8'd0, 8'd0, 8'd0, 8'd0, 0, 0));
      end
      for (int k = 4 * c; k < 4 * c + 4 && k < 6; k++) begin
        foreach (x_lanes[i]) set_lane(cases[k].step - 5, x_lanes[i], lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
        for (int j = 0; j < 8; j++) begin
          set_lane(cases[k].step, 4 * j, lane_word(cases[k].table_bits, cases[k].select[0], cases[k].select[1],
                                                   cases[k].select[2], cases[k].select[3], 0, 1));
        end
      end
      push_cycle();
    end
    drain();

    ahb_list.delete();
    foreach (cases[k]) begin
      for (int j = 0; j < 8; j++) begin
        add_slot_read(ENTRIES * 4 * j + cases[k].step);
        add_log_read(base + 8 * k + j);
      end
    end
    host();
    foreach (cases[k]) begin
      cycle = first + (k < 4 ? 0 : 1);
      for (int j = 0; j < 8; j++) begin
        lane = 4 * j;
        source = cases[k].source < 0 ? lane : cases[k].source;
        index = 4 * (8 * k + j);
        slot_low = ahb_list[index].rdata;
        slot_high = ahb_list[index + 1].rdata;
        log_low = ahb_list[index + 2].rdata;
        log_high = ahb_list[index + 3].rdata;
        error = ahb_list[index].error || ahb_list[index + 1].error || ahb_list[index + 2].error || ahb_list[index + 3].error;
        if (error || slot_high != {25'd0, 1'b1, 6'(source)} || slot_low != cycle) begin
          fail($sformatf("%s: slot lane %0d step %0d reads error %0b hi %08x lo %08x, expected source %0d cycle %0d",
                         cases[k].name, lane, cases[k].step, error, slot_high, slot_low, source, cycle));
        end
        if (error || log_high != {12'd0, 1'b1, 6'(source), 7'(cases[k].step), 6'(lane)} || log_low != cycle) begin
          fail($sformatf("%s: log %0d reads error %0b hi %08x lo %08x, expected lane %0d step %0d source %0d cycle %0d",
                         cases[k].name, base + 8 * k + j, error, log_high, log_low, lane, cases[k].step, source, cycle));
        end
      end
    end
  endtask

  // One event at a time from an idle sender, in each lane of tile 0 in turn, with the event path empty
  // and 32 invalid bundles ahead of the event's bundle. A slot read races each first write, launched
  // from 20 cycles ahead of the bundle to 8 after it, and the model judges it against the write's edge.
  task automatic check_idle_sender();
    bit [31:0] cycle;
    bit [3199:0] data;
    int base;
    int step;
    int unwritten;
    int written;
    longint start;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    wait_directed();
    cycle = emulated_now();
    base = reference().log_count;
    unwritten = 0;
    written = 0;
    for (int j = 0; j < 8; j++) begin
      step = 11 + 16 * j;
      data = '0;
      data[50 * 4 * j +: 50] = lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1);
      drain();
      start = directed_taken;
      push_idle(32);
      push_bundle(7'(step), data);
      push_idle(12);
      wait (directed_taken >= start + 33 + 4 * j - 20);
      read_slot(ENTRIES * 4 * j + step, low_word, high_word, error);
      if (!error && high_word[6]) written++;
      else if (!error) unwritten++;
    end
    drain();
    $display("idle sender: %0d reads before the write, %0d after", unwritten, written);
    if (unwritten == 0 || written == 0) fail("idle sender: the reads never hit both sides of the write");
    for (int j = 0; j < 8; j++) begin
      expect_slot(4 * j, 11 + 16 * j, 1, 6'(4 * j), cycle, "event from an idle sender");
      expect_log(base + j, 4 * j, 11 + 16 * j, 6'(4 * j), 1, cycle, "event from an idle sender");
    end
  endtask

  // check points in several banks in one step, then bursts that overflow the queues and the log
  task automatic check_burst();
    bit [31:0] cycle;
    int base;
    int lanes [4] = '{0, 2, 32, 34};
    clear_steps();
    foreach (lanes[i]) set_lane(5, lanes[i], lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1));
    for (int l = 0; l < 4; l++) begin
      set_lane(20, l, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1));
      set_lane(20, 32 + l, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1));
    end
    for (int s = 40; s < 43; s++) begin
      for (int l = 0; l < LANES; l++) set_lane(s, l, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1));
    end
    wait_directed();
    cycle = emulated_now() + 1;
    base = reference().log_count;
    push_cycle();
    drain();
    foreach (lanes[i]) expect_log(base + i, lanes[i], 5, 6'(lanes[i]), 1, cycle, "one check point per bank");
    full_check("check-point bursts");
  endtask

  // a HI read returns the latch of the last LO read of its kind
  task automatic check_latch_rule();
    bit [31:0] value;
    bit error;
    ahb_list.delete();
    add_read(ADDR_SLOT + 17'(8 * (ENTRIES * 20 + 10)));
    add_read(ADDR_SLOT + 17'(8 * (ENTRIES * 3 + 0) + 4));
    add_read(ADDR_LOG);
    add_read(ADDR_SLOT + 17'(8 * 77 + 4), 1);
    host(0);
    if (ahb_list[1].error || ahb_list[1].rdata != 32'h49) fail($sformatf("TS_HI after TS_LO of another slot reads %08x", ahb_list[1].rdata));
    if (ahb_list[3].error || ahb_list[3].rdata != 32'h49) fail($sformatf("TS_HI after LOG_LO reads %08x", ahb_list[3].rdata));
  endtask

  // host reads of a slot racing its first write, launched from 20 cycles ahead of the bundle to 11 after it
  task automatic check_read_race();
    int unwritten;
    int written;
    int lane;
    int step;
    int offset;
    longint start;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    unwritten = 0;
    written = 0;
    for (int round = 0; round < 8; round++) begin
      clear_steps();
      for (int k = 0; k < 4; k++) begin
        lane = (round * 4 + k) * 7 % LANES;
        set_lane(32 * k + 20, lane, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 0));
      end
      wait_directed();
      start = directed_taken;
      push_cycle();
      for (int k = 0; k < 4; k++) begin
        lane = (round * 4 + k) * 7 % LANES;
        step = 32 * k + 20;
        offset = round * 4 + k - 20;
        wait (directed_taken >= start + step + 1 + offset);
        read_slot(ENTRIES * lane + step, low_word, high_word, error);
        if (!error && high_word[6]) written++;
        else if (!error) unwritten++;
      end
    end
    drain();
    $display("read race: %0d reads before the write, %0d after", unwritten, written);
    if (unwritten == 0 || written == 0) fail("read race never hit both sides of the write");
  endtask

  task automatic test_review();
    int valid_slots[$];
    xpc_model model;
    initial_reset();
    push_reset_reads();
    wait_not_busy();
    check_register_map();
    check_source_rule();
    check_source_masking();
    check_idle_sender();
    check_burst();
    check_latch_rule();
    check_read_race();
    full_check("first run");

    // every lane unknown when the core reset comes, then broadcast reads right after it
    model = reference();
    for (int s = 0; s < SLOTS; s++) if (model.slot[s][38]) valid_slots.push_back(s);
    set_profile("saturation");
    stream_on = 1;
    core_cycles(40);
    fork
      reset_pulse(1, 0, RESET_NS);
      begin
        core_cycles(3);
        stream_on = 0;
        push_reset_reads();
      end
    join
    wait (core_live);
    wait_not_busy();
    ahb_list.delete();
    foreach (valid_slots[i]) if (i < 64) add_slot_read(valid_slots[i]);
    host();
    foreach (valid_slots[i]) if (i < 4) expect_slot(valid_slots[i] / ENTRIES, valid_slots[i] % ENTRIES, 0, 0, 0, "after a core reset");
    expect_register(ADDR_LOG_COUNT, 0, 32'hFFFF_FFFF, "log count after a core reset");

    // second run
    set_profile("light");
    stream_step = 0;
    stream_on = 1;
    core_cycles(300);
    full_check("second run");
  endtask

  task automatic test_rearm();
    bit [31:0] cycle;
    bit [31:0] first;
    initial_reset();
    wait_not_busy();
    unknown_pair_steps();

    // the nets stay unknown for three cycles and keep their first record
    first = emulated_now() + 1;
    repeat (3) push_cycle();
    drain();
    expect_slot(5, 10, 1, 6'd5, first, "first unknown");
    expect_slot(40, 20, 1, 6'd5, first, "first unknown through the broadcast");
    full_check("three cycles");

    // host clear while the nets are unknown, then the rearm gives new records
    write_register(ADDR_CONTROL, CMD_CLEAR);
    wait_not_busy();
    expect_slot(5, 10, 0, 0, 0, "after the clear");
    cycle = emulated_now() + 1;
    push_cycle();
    drain();
    expect_slot(5, 10, 1, 6'd5, cycle, "rearm after a host clear");
    expect_slot(40, 20, 1, 6'd5, cycle, "rearm after a host clear, broadcast");
    expect_slot(5, 11, 1, 6'd5, cycle, "rearm after a host clear, next step");

    // log reset with records in the log
    expect_register(ADDR_LOG_COUNT, 4, 32'hFFFF_FFFF, "log count");
    write_register(ADDR_CONTROL, CMD_LOG_RESET);
    expect_register(ADDR_LOG_COUNT, 0, 32'hFFFF_FFFF, "log count after log reset");
    cycle = emulated_now() + 1;
    push_cycle();
    drain();
    expect_log(0, 40, 20, 6'd5, 0, cycle, "log restarts at position 0");
    full_check("log reset");

    // log reset while check events queue for the log
    clear_steps();
    for (int s = 30; s < 34; s++) begin
      for (int l = 0; l < LANES; l++) set_lane(s, l, lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1));
    end
    push_cycle();
    wait (directed.size() < ENTRIES - 60);
    write_register(ADDR_CONTROL, CMD_LOG_RESET);
    full_check("log reset in flight");

    // reads during a clear, and a second clear command inside it
    write_register(ADDR_CONTROL, CMD_CLEAR);
    ahb_list.delete();
    add_slot_read(ENTRIES * 5 + 10);
    add_log_read(0);
    add_write(ADDR_CONTROL, CMD_CLEAR, 4);
    add_read(ADDR_STATUS);
    host();
    if (!ahb_list[0].error) fail("slot read during a clear answered OKAY");
    if (!ahb_list[2].error) fail("log read during a clear answered OKAY");
    wait_not_busy();
    full_check("clear");

    // clear in mid-traffic, with traffic on through its end and the rearm
    set_profile("medium");
    stream_step = 0;
    stream_on = 1;
    core_cycles(400);
    write_register(ADDR_CONTROL, CMD_CLEAR);
    core_cycles(2600);
    full_check("clear in mid-traffic");
  endtask

  // the slave's response to one transfer with a reset pulse at a given core cycle of it
  task automatic reset_in_transfer(bit core_pin, bit fabric_pin, bit write, int offset, int first_gap);
    longint sampled;
    bit [31:0] expected;
    int n;
    n = offset % 3 + 1;
    if (core_live) begin
      for (int i = 0; i < n; i++) begin
        push_bundle(7'd0, '0);
        push_idle(2);
      end
      wait_directed();
      core_cycles(6);
    end
    expected = emulated_now();
    ahb_list.delete();
    if (write) add_write(ADDR_CONTROL, CMD_SNAPSHOT);
    else add_read(ADDR_CYCLE);
    sampled = addresses_sampled;
    fork
      host_request(0);
      begin
        wait (addresses_sampled > sampled);
        core_cycles(offset);
        reset_pulse(core_pin, fabric_pin, RESET_NS, 1);
      end
    join
    if (!write && !ahb_list[0].error && ahb_list[0].rdata != expected) begin
      fail($sformatf("CYCLE reads %0d with a reset at cycle %0d of the transfer, expected %0d", ahb_list[0].rdata, offset, expected));
    end
    host_request(2);

    // accesses from the first fabric cycle after the reset
    ahb_list.delete();
    add_read(ADDR_ID, first_gap);
    add_read(ADDR_CYCLE);
    add_read(ADDR_ID);
    add_read(ADDR_CYCLE);
    add_read(ADDR_STATUS, 2);
    add_read(ADDR_CYCLE, 3);
    host_request(0);
    foreach (ahb_list[i]) begin
      if (core_pin && ahb_list[i].addr == ADDR_CYCLE && !ahb_list[i].error && ahb_list[i].rdata != 0) begin
        fail($sformatf("CYCLE reads %0d after a core reset", ahb_list[i].rdata));
      end
    end
    host_request(2);
    if (write && !core_pin) begin
      ahb_list.delete();
      add_read(ADDR_SNAP + 17'(4 * CNT_CYCLES));
      add_read(ADDR_SNAP + 17'(4 * CNT_EVALS));
      host();
    end
    core_cycles(8);
  endtask

  // transfers back to back, traffic in the core, reset pulses at random times
  task automatic host_storm(bit core_pin, bit fabric_pin, int pulses);
    bit running;
    running = 1;
    set_profile("light");
    stream_on = 1;
    fork
      begin
        for (int p = 0; p < pulses; p++) begin
          #(40.0 + $urandom_range(400) / 10.0);
          reset_pulse(core_pin, fabric_pin, RESET_NS, 1'($urandom));
        end
        #60;
        running = 0;
      end
      while (running) begin
        ahb_list.delete();
        repeat ($urandom_range(1, 6)) begin
          case ($urandom_range(7))
            0: add_read(ADDR_ID, $urandom_range(1));
            1: add_read(ADDR_CYCLE, $urandom_range(1));
            2: add_read(ADDR_STATUS, $urandom_range(1));
            3: add_write(ADDR_CONTROL, CMD_SNAPSHOT, $urandom_range(1));
            4: add_read(ADDR_SNAP + 17'(4 * $urandom_range(4)), $urandom_range(1));
            5: add_read(ADDR_LOG_COUNT, $urandom_range(1));
            6: add_slot_read($urandom_range(SLOTS - 1), $urandom_range(1));
            default: add_read(ADDR_SNAP, $urandom_range(1));
          endcase
        end
        host();
      end
    join
    stream_on = 0;
  endtask

  // never written, so it shows how the simulator filled the registers
  logic [31:0] fill_witness;

  task automatic power_up_reads();
    ahb_list.delete();
    add_read(ADDR_CYCLE);
    add_write(ADDR_CONTROL, CMD_SNAPSHOT);
    add_read(ADDR_SNAP + 17'(4 * CNT_CYCLES));
    add_read(ADDR_SNAP + 17'(4 * CNT_EVALS));
    host();
    $display("power-up counters: CYCLE %08x, SNAP_CYCLES %08x, SNAP_EVALS %08x", ahb_list[0].rdata, ahb_list[2].rdata,
             ahb_list[3].rdata);
  endtask

  // The top chunk of the bundle counter first steps after 2^24 bundles, far beyond any run, and the
  // bench may not reach into the design to load a counter. Registers that power up at one hold each
  // counter one count below its wrap, and the valid flags at one carry it across in the first two
  // edges. The host run therefore starts with every register at one (+verilator+rand+reset+1),
  // resets only the fabric side, and checks the counters read over AHB-Lite against a model that
  // starts from the same state, then again past the next carry. The netlists do the same from their
  // all-ones start. Any other start leaves the counters undefined until the first core reset, so the
  // run fails. Gate simulation repeats every run from random fills by adding +verilator+rand+reset+2
  // to the run's own arguments, and only there, with the all-ones start also asked for, is the check
  // left out with a note.
  task automatic check_power_up_counters();
    xpc_model model;
    if (fill_witness !== '1) begin
      if ($test$plusargs("verilator+rand+reset+1") && $test$plusargs("verilator+rand+reset+2")) begin
        $display("power-up counters not checked: a random fill replaced the all-ones start");
      end else begin
        fail("power-up counters not checked, because the registers did not start at one (the host run needs +verilator+rand+reset+1)");
      end
      return;
    end
    core_rst_n = 1;
    model = new(1);
    model.power_up_at_ones();
    models.push_back(model);
    core_live = 1;
    power_up = 1;
    reset_pulse(0, 1, RESET_NS);
    core_cycles(20);
    power_up_reads();

    // the first step-0 bundles, then past the first carry out of the low chunk
    for (int s = 0; s < 300; s++) push_bundle(7'(s % ENTRIES), '0);
    wait_directed();
    core_cycles(8);
    power_up_reads();
    power_up = 0;
  endtask

  task automatic test_host();
    longint length;
    check_power_up_counters();
    initial_reset();
    wait_not_busy();

    // length of an undisturbed core read, in core cycles
    ahb_list.delete();
    add_read(ADDR_CYCLE);
    host();
    length = ahb_list[0].core_b - ahb_list[0].core_a;
    $display("a CYCLE read takes %0d core cycles", length);
    for (int offset = 0; offset <= length + 3; offset++) begin
      reset_in_transfer(1, 0, 0, offset, offset % 2);
      reset_in_transfer(1, 0, 1, offset, 0);
      reset_in_transfer(0, 1, 0, offset, offset % 2);
      reset_in_transfer(0, 1, 1, offset, 1);
    end
    for (int offset = 0; offset <= length + 3; offset += 3) reset_in_transfer(1, 1, offset % 2, offset, offset % 2);
    wait_not_busy();

    // the master goes on issuing transfers through resets of the fabric side, then of the core
    host_storm(0, 1, 6);
    host_storm(1, 0, 3);
    host_storm(1, 1, 2);
    wait_not_busy();
    check_log_read_wait();
    full_check("host");
  endtask

  // Check points in tiles 0 and 1 alone give bank 0 one check event per frame, so the log queue
  // writes in every other cycle. A log read takes the first cycle without a queue write, so it must
  // answer as fast as on an idle log.
  task automatic check_log_read_wait();
    longint idle_most;
    longint busy_most;
    longint took;
    bit [3199:0] data;
    drain();
    write_register(ADDR_CONTROL, CMD_LOG_RESET);

    // records past the count hold no defined data, so these have no HI half to check them
    ahb_list.delete();
    for (int i = 0; i < 6; i++) add_read(ADDR_LOG + 17'(8 * i));
    host();
    idle_most = 0;
    for (int i = 0; i < 6; i++) begin
      took = ahb_list[i].fabric_d - ahb_list[i].fabric_a;
      if (took > idle_most) idle_most = took;
    end

    data = '0;
    for (int l = 0; l < 32; l++) begin
      if (l % 4 < 2) data[50 * l +: 50] = lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1);
    end
    for (int s = 0; s < 300; s++) push_bundle(7'(s % ENTRIES), data);
    core_cycles(60);
    ahb_list.delete();
    for (int i = 0; i < 8; i++) add_log_read(i);
    host();
    busy_most = 0;
    for (int i = 0; i < 8; i++) begin
      took = ahb_list[2 * i].fabric_d - ahb_list[2 * i].fabric_a;
      if (took > busy_most) busy_most = took;
      if (took > idle_most + 2) begin
        fail($sformatf("log read %0d took %0d fabric cycles beside the queue's writes, %0d on an idle log", i, took, idle_most));
      end
    end
    $display("log reads: at most %0d fabric cycles on an idle log, %0d beside the queue's writes", idle_most, busy_most);
    drain();
  endtask

  task automatic test_bist();
    bit [31:0] value;
    bit [31:0] cycle;
    bit error;
    longint busy_seen;
    longint done_seen;
    longint clear_seen;
    int valid_slots[$];
    xpc_model model;
    initial_reset();
    wait_not_busy();
    unknown_pair_steps();
    repeat (2) push_cycle();
    drain();
    full_check("before BIST");

    // BIST started in mid-traffic
    set_profile("heavy");
    stream_step = 0;
    stream_on = 1;
    core_cycles(300);
    model = reference();
    for (int s = 0; s < SLOTS; s++) if (model.slot[s][38]) valid_slots.push_back(s);
    write_register(ADDR_CONTROL, CMD_BIST);
    core_cycles(300);
    drain();

    // while it runs
    ahb_list.delete();
    add_slot_read(ENTRIES * 5 + 10);
    add_log_read(0);
    add_read(ADDR_LOG_COUNT);
    add_write(ADDR_CONTROL, CMD_BIST);
    add_write(ADDR_CONTROL, CMD_CLEAR);
    add_read(ADDR_STATUS);
    host();
    if (!ahb_list[0].error) fail("slot read during BIST answered OKAY");
    if (!ahb_list[2].error) fail("log read during BIST answered OKAY");
    if (ahb_list[4].error || ahb_list[4].rdata != 0) fail("log count during BIST is not 0");
    if (ahb_list[7].error || ahb_list[7].rdata[1] != 1'b1) fail("BIST busy not set");

    // poll until BIST and the clear after it end
    busy_seen = core_edge;
    done_seen = 0;
    clear_seen = 0;
    do begin
      core_cycles(150);
      read_register(ADDR_STATUS, value, error);
      if (!error && !value[1] && done_seen == 0) begin
        done_seen = core_edge;
        if (value[8:2] != 7'b0000001) fail($sformatf("BIST result bits %02x, expected pass", value[8:2]));
        if (!value[0]) fail("no clear after BIST");
      end
      if (!error && value[1:0] == 0) clear_seen = core_edge;
    end while (clear_seen == 0 && core_edge < busy_seen + 40000);
    $display("BIST done after about %0d cycles, clear after about %0d more", done_seen - busy_seen, clear_seen - done_seen);
    if (clear_seen == 0) fail("BIST never ended");
    full_check("after BIST");
    ahb_list.delete();
    foreach (valid_slots[i]) if (i < 48) add_slot_read(valid_slots[i]);
    host();

    // nets still unknown get new records, and the log starts again at position 0
    cycle = emulated_now() + 1;
    unknown_pair_steps();
    push_cycle();
    drain();
    expect_slot(5, 10, 1, 6'd5, cycle, "rearm after BIST");
    expect_slot(40, 20, 1, 6'd5, cycle, "rearm after BIST, broadcast");
    expect_log(0, 40, 20, 6'd5, 1, cycle, "log after BIST");
    full_check("rearm after BIST");

    // BIST during a clear stops the clear
    write_register(ADDR_CONTROL, CMD_CLEAR);
    core_cycles(300);
    write_register(ADDR_CONTROL, CMD_BIST);
    expect_register(ADDR_STATUS, 32'h2, 32'h3, "BIST busy and no clear");
    wait_not_busy();
    full_check("BIST during a clear");
  endtask

  // random traffic in segments, with host reads and the odd command on top
  task automatic test_random();
    int segments;
    int length;
    bit commanded;
    longint stop;
    string profiles [5] = '{"light", "medium", "heavy", "masked", "quiet"};
    if (!$value$plusargs("segments=%d", segments)) segments = 5;
    initial_reset();
    push_reset_reads();
    wait_not_busy();
    for (int segment = 0; segment < segments; segment++) begin
      set_profile(profiles[$urandom_range(4)]);
      gap_per_mille = $urandom_range(3) == 0 ? 0 : $urandom_range(300);
      if ($urandom_range(3) == 0) stream_lanes = {$urandom, $urandom};
      length = $urandom_range(400, 900);
      stream_on = 1;
      stop = core_edge + length;
      commanded = 0;
      while (core_edge < stop) begin
        ahb_list.delete();
        repeat ($urandom_range(1, 4)) begin
          case ($urandom_range(9))
            0: add_read(ADDR_CYCLE, $urandom_range(2));
            1: add_read(ADDR_LOG_COUNT, $urandom_range(2));
            2: add_read(ADDR_STATUS, $urandom_range(2));
            3: if (reference() != null && reference().log_count > 0) add_log_read($urandom_range(reference().log_count - 1));
            4: add_write(ADDR_CONTROL, CMD_SNAPSHOT);
            5: add_read(ADDR_SNAP + 17'(4 * $urandom_range(4)));
            default: add_slot_read($urandom_range(SLOTS - 1), $urandom_range(2));
          endcase
        end
        host();
        if (!commanded && $urandom_range(30) == 0) begin
          write_register(ADDR_CONTROL, $urandom_range(1) ? CMD_LOG_RESET : CMD_CLEAR);
          commanded = 1;
        end
        core_cycles($urandom_range(30));
      end
      full_check($sformatf("segment %0d", segment));
    end
  endtask

  // each reset alone and both together at the minimum length, from a random start and in mid-traffic
  task automatic test_resets();
    string first;
    if (!$value$plusargs("first=%s", first)) first = "both";
    core_rst_n = 1;
    fabric_rst_n = 1;
    #30;
    if (first == "core") begin
      // the host side still holds its random state, so only the core side is judged until it resets
      fork
        reset_pulse(1, 0, RESET_NS);
        begin
          core_cycles(2);
          push_reset_reads();
        end
      join
      set_profile("medium");
      stream_on = 1;
      core_cycles(300);
      reset_pulse(0, 1, RESET_NS, 1);
      ahb_list.delete();
      repeat (4) add_read(ADDR_ID);
      host();
      stream_on = 0;
      reset_pulse(1, 0, RESET_NS);
    end else begin
      fork
        reset_pulse(1, 1, RESET_NS, 1);
        begin
          core_cycles(2);
          push_reset_reads();
        end
      join
      ahb_list.delete();
      repeat (3) add_read(ADDR_ID);
      add_read(ADDR_STATUS);
      host();
    end
    wait (core_live);
    wait_not_busy();
    full_check("after the first resets");

    // in mid-traffic
    set_profile("medium");
    stream_step = 0;
    stream_on = 1;
    core_cycles(400);
    fork
      reset_pulse(1, 0, RESET_NS);
      begin
        core_cycles(4);
        push_reset_reads();
      end
    join
    core_cycles(300);
    host_storm(0, 1, 2);
    stream_on = 1;
    core_cycles(200);
    fork
      reset_pulse(1, 1, RESET_NS, 1);
      begin
        core_cycles(4);
        push_reset_reads();
      end
    join
    ahb_list.delete();
    repeat (4) add_read(ADDR_ID);
    repeat (4) add_read(ADDR_CYCLE);
    host();
    wait_not_busy();
    stream_on = 1;
    core_cycles(500);
    full_check("resets in mid-traffic");
  endtask

  // every lane on random tables, a valid bundle every cycle, steps in order
  task automatic test_workload();
    int cycles;
    bit [31:0] first [COUNTERS];
    bit [31:0] last [COUNTERS];
    real evals_per_cycle;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    initial_reset();
    wait_not_busy();
    set_profile("light");
    gap_per_mille = 0;
    stream_step = 0;
    stream_on = 1;
    core_cycles(200);
    snapshot_counters(first);
    core_cycles(cycles);
    snapshot_counters(last);
    evals_per_cycle = real'(last[CNT_EVALS] - first[CNT_EVALS]) / real'(last[CNT_CYCLES] - first[CNT_CYCLES]);
    if (last[CNT_EVALS] - first[CNT_EVALS] != 64 * (last[CNT_CYCLES] - first[CNT_CYCLES])) begin
      fail($sformatf("%0d evaluations in %0d cycles", last[CNT_EVALS] - first[CNT_EVALS], last[CNT_CYCLES] - first[CNT_CYCLES]));
    end
    $display("FIGURE evals_per_cycle %0.2f", evals_per_cycle);
    $display("FIGURE cycles %0d", last[CNT_CYCLES] - first[CNT_CYCLES]);
    full_check("workload");
  endtask

  // many unknown check points in every tile
  task automatic test_saturation();
    int cycles;
    bit [31:0] first [COUNTERS];
    bit [31:0] last [COUNTERS];
    real events_per_cycle;
    bit [31:0] value;
    bit error;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1500;
    initial_reset();
    wait_not_busy();
    set_profile("saturation");
    gap_per_mille = 0;
    stream_step = 0;
    stream_on = 1;
    core_cycles(300);
    snapshot_counters(first);
    core_cycles(cycles);
    snapshot_counters(last);
    events_per_cycle = real'(last[CNT_TAKEN] - first[CNT_TAKEN]) / real'(last[CNT_CYCLES] - first[CNT_CYCLES]);
    $display("FIGURE events_per_cycle %0.2f", events_per_cycle);
    if (events_per_cycle < 1.99) fail($sformatf("%0.3f events taken per cycle", events_per_cycle));
    expect_register(ADDR_LOG_COUNT, LOG_SIZE, 32'hFFFF_FFFF, "log full");
    expect_register(ADDR_STATUS, 32'h200, 32'h200, "log full bit");
    full_check("saturation");
  endtask

  task automatic snapshot_counters(output bit [31:0] values [COUNTERS]);
    ahb_list.delete();
    add_write(ADDR_CONTROL, CMD_SNAPSHOT);
    for (int i = 0; i < 5; i++) add_read(ADDR_SNAP + 17'(4 * i));
    host();
    for (int c = 0; c < COUNTERS; c++) values[c] = '0;
    for (int i = 0; i < 5; i++) values[i] = ahb_list[1 + i].rdata;
  endtask

  // test mode, entered and left in the low phase of core_clk, with the shift clocks at rest

  task automatic enter_shift();
    test_mode = 1;
    scan_en = 1;
  endtask

  task automatic leave_test_mode();
    test_mode = 0;
    scan_en = 0;
  endtask

  // scan_en low for both pulses, then high long enough for the capture controller to rearm
  task automatic capture(int count = 1);
    repeat (count) begin
      scan_en = 0;
      core_cycles(6);
      scan_en = 1;
      core_cycles(4);
    end
  endtask

  int alarm_edges;

  always @(negedge core_clk) if (xalarm[17] === 1'b1) alarm_edges++;

  // Only the two capture pulses reach the registers in test mode, so exactly two of the bundles held
  // on the port are taken. Both are step 0 and raise alarms once back in functional use.
  task automatic check_capture_pulses();
    bit [31:0] cycle_before;
    bit error;
    int lanes [4] = '{0, 17, 42, 63};
    drain();
    read_register(ADDR_CYCLE, cycle_before, error);
    alarm_edges = 0;
    held_step = 7'd0;
    held_data = '0;
    foreach (lanes[i]) held_data[50 * lanes[i] +: 50] = lane_word(16'h0, 8'd0, 8'd0, 8'd0, 8'd0, 1, 1);
    core_cycles(1);
    enter_shift();
    held = 1;
    core_cycles(10);
    capture();
    held = 0;
    core_cycles(6);
    leave_test_mode();
    drain();
    expect_register(ADDR_CYCLE, cycle_before + 2, 32'hFFFF_FFFF, "bundles taken in one capture");
    if (alarm_edges != 2) fail($sformatf("xalarm[17] high for %0d cycles after one capture, expected 2", alarm_edges));
    full_check("capture");
  endtask

  // A core reset stops BIST in its second element (up r0 w1), and the clear after the reset runs on
  // capture pulses with the SRAMs disabled. The banks then keep what BIST wrote: all ones at the first
  // addresses, which are the first steps of the first lane of each bank, and zero elsewhere. The reset
  // falls so that the count of written words cannot be a multiple of 16, where an address bit could
  // go astray unseen.
  task automatic check_bist_order();
    longint command_first;
    longint command_last;
    longint fall_edge;
    int fewest;
    int most;
    int written;
    bit ones;
    bit zeros;
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    int lanes [4] = '{0, 2, 32, 34};
    ahb_list.delete();
    add_write(ADDR_CONTROL, CMD_BIST);
    host();

    // the command acts at an edge inside the transfer, BIST writes word i of the element at the
    // 2050 + 2i-th edge after it, and the reset stops it one to four edges after the pin falls
    command_first = ahb_list[0].core_a + 1;
    command_last = ahb_list[0].core_b;
    fall_edge = command_last + 2050 + 2 * 64 - 1;
    fewest = int'((fall_edge + 1 - command_last - 2050) / 2) + 1;
    most = int'((fall_edge + 4 - command_first - 2050) / 2) + 1;
    if (most >= 80) fail($sformatf("BIST command window %0d..%0d too wide for the address check", command_first, command_last));
    wait (core_edge >= fall_edge);
    @(negedge core_clk);
    model_hold = 1;
    core_rst_n = 0;
    core_cycles(24);
    enter_shift();
    core_cycles(2);
    core_rst_n = 1;
    core_cycles(2);

    // a full clear and its rearm in 2,080 pulses
    capture(1040);
    leave_test_mode();
    core_cycles(30);
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "after a clear on capture pulses");

    ahb_list.delete();
    for (int s = 0; s < ENTRIES; s++) add_slot_read(s);
    host();
    written = 0;
    for (int s = 0; s < ENTRIES; s++) begin
      low_word = ahb_list[2 * s].rdata;
      high_word = ahb_list[2 * s + 1].rdata;
      error = ahb_list[2 * s].error || ahb_list[2 * s + 1].error;
      ones = !error && low_word == 32'hFFFF_FFFF && high_word == 32'h7F;
      zeros = !error && low_word == 32'h0 && high_word == 32'h0;
      if (ones && written == s) begin
        written++;
      end else if (!zeros) begin
        fail($sformatf("slot lane 0 step %0d reads error %0b hi %08x lo %08x after %0d words of all ones",
                       s, error, high_word, low_word, written));
      end
    end
    $display("BIST stopped after %0d words of its second element, %0d to %0d expected", written, fewest, most);
    if (written < fewest || written > most) fail($sformatf("BIST wrote %0d words before the reset, expected %0d to %0d", written, fewest, most));

    // the same words in the other banks, and the next lane of bank 0 untouched
    if (written == 0) return;
    foreach (lanes[i]) begin
      read_slot(ENTRIES * lanes[i] + written - 1, low_word, high_word, error);
      if (error || low_word != 32'hFFFF_FFFF || high_word != 32'h7F) fail($sformatf("lane %0d step %0d not written by BIST", lanes[i], written - 1));
      read_slot(ENTRIES * lanes[i] + written, low_word, high_word, error);
      if (error || low_word != 32'h0 || high_word != 32'h0) fail($sformatf("lane %0d step %0d written by BIST", lanes[i], written));
    end
    read_slot(ENTRIES * 4, low_word, high_word, error);
    if (error || low_word != 32'h0 || high_word != 32'h0) fail("lane 4 step 0 written by BIST");
  endtask

  task automatic test_capture();
    initial_reset();
    wait_not_busy();
    check_capture_pulses();
    check_bist_order();
  endtask

  // shift clocks, group g rising g quarter periods after group 0
  localparam real SHIFT_PERIOD_NS = 3.33334;
  localparam real SHIFT_STAGGER_NS = 0.83333;
  localparam real SCAN_IN_DELAY_NS = 1.33;

  // The longest chain holds about 1,060 flops, so from this cycle on every flop carries random fill
  // and the shift power is steady.
  localparam int SHIFT_FILL_CYCLES = 1200;

  // Each group launches new random data on the chains of its two tiles at the tester's input delay
  // after its own edge. The outputs are sampled there too, where no group has an edge.
  task automatic shift_group(int group, real start_ns, int count);
    real rise_ns;
    for (int k = 0; k < count; k++) begin
      rise_ns = start_ns + group * SHIFT_STAGGER_NS + k * SHIFT_PERIOD_NS;
      #(rise_ns - $realtime);
      scan_clk[group] = 1;
      #(rise_ns + SCAN_IN_DELAY_NS - $realtime);
      if (group == 0 && $isunknown({xalarm, ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
        fail($sformatf("unknown output in shift cycle %0d: xalarm %016x, hreadyout %b, hresp %b, hrdata %08x", k, xalarm,
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
      scan_in[4 * group +: 4] = 4'($urandom);
      scan_in[4 * group + 16 +: 4] = 4'($urandom);
      #(rise_ns + SHIFT_PERIOD_NS / 2.0 - $realtime);
      scan_clk[group] = 0;
    end
  endtask

  // Shift with random fill on every chain, then both resets bring the design back from the state
  // that the shift left, and a short run is checked against the model.
  task automatic test_shift();
    int cycles;
    real start_ns;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2500;
    initial_reset();
    core_cycles(20);

    // functional clocks stopped low, then shift mode
    model_hold = 1;
    functional_clocks_held = 1;
    #(fabric_period_ps / 1000.0);
    enter_shift();
    #5;
    start_ns = $realtime;
    $display("FIGURE shift_filled_ns %0.3f", start_ns + SHIFT_FILL_CYCLES * SHIFT_PERIOD_NS);
    fork
      shift_group(0, start_ns, cycles);
      shift_group(1, start_ns, cycles);
      shift_group(2, start_ns, cycles);
      shift_group(3, start_ns, cycles);
    join
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    scan_in = '0;
    #5;
    leave_test_mode();
    #5;
    functional_clocks_held = 0;
    core_cycles(4);

    // the model starts once the pins are low and a core edge has seen them
    fork
      reset_pulse(1, 1, RESET_NS);
      begin
        wait (core_rst_n === 1'b0);
        core_cycles(2);
        model_hold = 0;
      end
    join
    if (xalarm !== '0 || ahb_hreadyout !== 1'b1) begin
      fail($sformatf("after the reset that follows shift: xalarm %016x, hreadyout %b", xalarm, ahb_hreadyout));
    end
    wait (core_live);
    push_reset_reads();
    wait_not_busy();
    set_profile("light");
    stream_step = 0;
    stream_on = 1;
    core_cycles(300);
    full_check("after shift");
  endtask
