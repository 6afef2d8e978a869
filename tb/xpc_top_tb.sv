`timescale 1ns/1ps

module xpc_top_tb;

  import xpc_model_pkg::*;

  localparam bit [16:0] ADDR_ID = 17'h00000;
  localparam bit [16:0] ADDR_STATUS = 17'h00004;
  localparam bit [16:0] ADDR_CONTROL = 17'h00008;
  localparam bit [16:0] ADDR_LOG_COUNT = 17'h0000C;
  localparam bit [16:0] ADDR_CYCLE = 17'h00010;
  localparam bit [16:0] ADDR_SNAP = 17'h00020;
  localparam bit [16:0] ADDR_LOG = 17'h01000;
  localparam bit [16:0] ADDR_SLOT = 17'h10000;
  localparam bit [31:0] ID_VALUE = 32'h58504331;
  localparam real RESET_NS = 20.0;

  // run settings
  string test_name;
  int seed;
  real core_period_ns;
  longint core_high_ps;
  longint core_low_ps;
  longint core_origin_ps;
  longint fabric_period_ps;
  longint fabric_origin_ps;
  int error_count;
  bit finished;
  bit trace_host;

  // ports
  logic core_clk;
  logic fabric_clk;
  logic [3:0] scan_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic instr_valid;
  logic [6:0] instr_step;
  logic [3199:0] instr_data;
  wire [63:0] xalarm;
  logic ahb_hsel;
  logic [16:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  wire [31:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  xpc_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .instr_valid(instr_valid),
    .instr_step(instr_step),
    .instr_data(instr_data),
    .xalarm(xalarm),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH ERROR at %t: %s", $realtime, message);
    if (error_count == 41) $display("BENCH ERROR: further errors not printed");
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // clocks

  // the tester holds both functional clocks low in shift mode
  bit functional_clocks_held;

  initial begin
    core_clk = 0;
    fabric_clk = 0;
    scan_clk = '0;
    functional_clocks_held = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.888889;
    core_high_ps = longint'(core_period_ns * 500.0);
    core_low_ps = longint'(core_period_ns * 1000.0) - core_high_ps;
    core_origin_ps = 1000;
    fabric_period_ps = 2500;
    fabric_origin_ps = 1600;
    fork
      begin
        #(core_origin_ps / 1000.0);
        forever begin
          core_clk = !functional_clocks_held;
          #(core_high_ps / 1000.0);
          core_clk = 0;
          #(core_low_ps / 1000.0);
        end
      end
      begin
        #(fabric_origin_ps / 1000.0);
        forever begin
          fabric_clk = !functional_clocks_held;
          #(fabric_period_ps / 2000.0);
          fabric_clk = 0;
          #(fabric_period_ps / 2000.0);
        end
      end
    join_none
  end

  // edge counts, and core edges since the reset pin last changed
  longint core_edge;
  longint fabric_edge;
  int core_high_edges;
  int core_low_edges;
  int core_last_low_run;

  initial begin
    core_edge = 0;
    fabric_edge = 0;
    core_high_edges = 0;
    core_low_edges = 0;
    core_last_low_run = 0;
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    if (core_rst_n !== 1'b1) begin
      core_high_edges <= 0;
      core_low_edges <= core_low_edges + 1;
    end else begin
      if (core_high_edges == 0) core_last_low_run <= core_low_edges;
      core_low_edges <= 0;
      if (core_high_edges < 1000000) core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge fabric_clk) fabric_edge <= fabric_edge + 1;

  // Edges that reach the registers: every edge in functional use, and in test mode two per capture.
  // They are taken as the third and fourth edge after scan_en falls, and the tests hold the port
  // steady around them, so only their number matters.
  int capture_edges;
  bit edge_reached;

  initial begin
    capture_edges = 0;
    edge_reached = 1;
  end

  always @(posedge core_clk) begin
    if (test_mode === 1'b1 && scan_en === 1'b0) begin
      capture_edges <= capture_edges + 1;
      edge_reached <= capture_edges == 2 || capture_edges == 3;
    end else begin
      capture_edges <= 0;
      edge_reached <= test_mode !== 1'b1;
    end
  end

  // distance in ps from t to the nearest rising edge of either clock
  function automatic longint edge_distance_ps(longint t_ps);
    longint core_period;
    longint offset;
    longint core_distance;
    longint fabric_distance;
    core_period = core_high_ps + core_low_ps;
    offset = (t_ps - core_origin_ps) % core_period;
    if (offset < 0) offset += core_period;
    core_distance = offset < core_period - offset ? offset : core_period - offset;
    offset = (t_ps - fabric_origin_ps) % fabric_period_ps;
    if (offset < 0) offset += fabric_period_ps;
    fabric_distance = offset < fabric_period_ps - offset ? offset : fabric_period_ps - offset;
    return core_distance < fabric_distance ? core_distance : fabric_distance;
  endfunction

  // first time at or after t that keeps 100 ps from every rising edge
  function automatic longint safe_time_ps(longint t_ps);
    while (edge_distance_ps(t_ps) < 100) t_ps += 20;
    return t_ps;
  endfunction

  // model candidates

  // A host command acts in some core cycle between its address phase and its response, and the
  // crossing leaves that cycle free. Every cycle in the window starts a candidate model, and host
  // reads later drop the candidates that disagree with the design.
  xpc_model models[$];
  xpc_model fork_base[$];
  bit fork_base_kept[$];
  bit fork_open;
  bit fork_closing;
  bit fork_error;
  bit [3:0] fork_command;
  longint fork_last_edge;
  longint model_edge;
  bit core_live;
  bit model_hold;
  int most_candidates;

  task automatic fork_begin(bit [3:0] command);
    fork_base = models;
    fork_base_kept.delete();
    foreach (fork_base[i]) fork_base_kept.push_back(0);
    models.delete();
    fork_command = command;
    fork_open = 1;
    fork_closing = 0;
  endtask

  function automatic void fork_end(bit error);
    if (!fork_open) return;
    fork_closing = 1;
    fork_error = error;
    fork_last_edge = core_edge;
  endfunction

  function automatic void fork_close();
    foreach (fork_base[i]) begin
      if (fork_error || fork_base_kept[i]) models.push_back(fork_base[i]);
    end
    fork_base.delete();
    fork_open = 0;
    fork_closing = 0;
    merge_candidates();
  endfunction

  function automatic void merge_candidates();
    xpc_model kept[$];
    bit duplicate;
    foreach (models[i]) begin
      duplicate = 0;
      foreach (kept[k]) begin
        if (!duplicate && kept[k].same_as(models[i])) duplicate = 1;
      end
      if (!duplicate) kept.push_back(models[i]);
    end
    models = kept;
    if (models.size() > most_candidates) most_candidates = models.size();
  endfunction

  function automatic void tick_models(longint at_edge, bit valid, bit [6:0] step, bit [3199:0] data);
    xpc_model started;
    if (fork_open && fork_closing && at_edge > fork_last_edge) fork_close();
    foreach (models[i]) models[i].tick(at_edge, valid, step, data, 4'd0);
    if (fork_open) begin
      foreach (fork_base[i]) begin
        if (fork_base[i].command_redundant(fork_command)) begin
          fork_base_kept[i] = 1;
        end else begin
          started = fork_base[i].clone();
          started.tick(at_edge, valid, step, data, fork_command);
          models.push_back(started);
          if (fork_command[0] && fork_base[i].phase == 1'b0) begin
            started = fork_base[i].clone();
            started.tick(at_edge, valid, step, data, fork_command, 1);
            models.push_back(started);
          end
        end
        fork_base[i].tick(at_edge, valid, step, data, 4'd0);
      end
      if (fork_closing && at_edge >= fork_last_edge) fork_close();
    end
    model_edge = at_edge;
  endfunction

  // any candidate will do for values that do not depend on the event path
  function automatic xpc_model reference();
    if (models.size() != 0) return models[0];
    if (fork_base.size() != 0) return fork_base[0];
    return null;
  endfunction

  // instruction stream

  xpc_bundle_t directed[$];
  bit stream_on;
  bit [6:0] stream_step;
  int gap_per_mille;
  int xsource_per_mille;
  int check_per_mille;
  int unknown_per_mille;
  int broadcast_per_mille;
  bit mask_tables;
  bit [LANES-1:0] stream_lanes;
  bit drive_valid;
  bit [6:0] drive_step;
  bit [3199:0] drive_data;
  bit [3199:0] noise_data;
  longint valid_bundles;
  longint directed_taken;
  bit held;
  bit [6:0] held_step;
  bit [3199:0] held_data;
  bit reset_seen;
  bit fabric_reset_seen;
  bit power_up;

  function automatic bit [7:0] random_select();
    int draw;
    draw = $urandom_range(999);
    if (draw < unknown_per_mille) return 8'(192 + $urandom_range(63));
    if (draw < unknown_per_mille + broadcast_per_mille) return 8'(128 + $urandom_range(63));
    return 8'($urandom_range(ENTRIES - 1));
  endfunction

  // tables that pass or mask unknowns in a controlled way, or fully random ones
  function automatic bit [15:0] random_table();
    bit [15:0] table_bits;
    table_bits = 16'($urandom);
    if (mask_tables) begin
      case ($urandom_range(3))
        0: table_bits = 16'h8888;
        1: table_bits = 16'hEEEE;
        2: table_bits = table_bits | 16'hFF00;
        default: ;
      endcase
    end
    return table_bits;
  endfunction

  function automatic bit [3199:0] random_bundle();
    bit [3199:0] data;
    data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (!stream_lanes[l]) continue;
      data[50 * l +: 50] = lane_word(random_table(), random_select(), random_select(), random_select(), random_select(),
                                     $urandom_range(999) < xsource_per_mille, $urandom_range(999) < check_per_mille);
    end
    return data;
  endfunction

  function automatic void next_bundle();
    xpc_bundle_t bundle;
    if (!power_up && (!reset_seen || core_high_edges < 2)) begin
      // bundles sampled before the reset has passed its synchronizer must be ignored
      drive_valid = 1;
      drive_step = 7'($urandom);
      drive_data = noise_data;
    end else if (held) begin
      drive_valid = 1;
      drive_step = held_step;
      drive_data = held_data;
    end else if (directed.size() != 0) begin
      bundle = directed.pop_front();
      directed_taken++;
      drive_valid = bundle.valid;
      drive_step = bundle.step;
      drive_data = bundle.data;
    end else if (stream_on && $urandom_range(999) >= gap_per_mille) begin
      drive_valid = 1;
      drive_step = stream_step;
      drive_data = random_bundle();
      stream_step = stream_step + 1;
    end else begin
      // an invalid bundle carries noise that must change nothing
      drive_valid = 0;
      drive_step = 7'($urandom);
      if ($urandom_range(7) == 0) drive_data[50 * $urandom_range(LANES - 1) +: 50] = 50'({$urandom, $urandom});
    end
    if (drive_valid && reset_seen && core_high_edges >= 2) valid_bundles++;
    instr_valid = drive_valid;
    instr_step = drive_step;
    instr_data = drive_data;
  endfunction

  function automatic void push_bundle(bit [6:0] step, bit [3199:0] data);
    directed.push_back('{valid: 1'b1, step: step, cycle: 32'd0, data: data});
  endfunction

  function automatic void push_idle(int count);
    repeat (count) directed.push_back('{valid: 1'b0, step: 7'd0, cycle: 32'd0, data: '0});
  endfunction

  // core side: model step and output checks, once per core cycle

  always @(negedge core_clk) begin
    xpc_model model;
    if (model_hold) begin
      if (core_live) begin
        core_live = 0;
        models.delete();
        fork_base.delete();
        fork_open = 0;
        fork_closing = 0;
      end
    end else if (power_up) begin
      // before the first core reset only the counters are modelled
      if (core_live) tick_models(core_edge, drive_valid, drive_step, drive_data);
    end else if (reset_seen && core_high_edges >= 3) begin
      if (!core_live) begin
        models.delete();
        fork_base.delete();
        fork_open = 0;
        fork_closing = 0;
        begin
          xpc_model fresh;
          fresh = new(core_edge);
          models.push_back(fresh);
        end
        core_live = 1;
      end
      if (edge_reached) tick_models(core_edge, drive_valid, drive_step, drive_data);
      model = reference();
      if (model != null && xalarm !== model.xalarm) begin
        fail($sformatf("xalarm %016x, model %016x, edge %0d", xalarm, model.xalarm, core_edge));
      end
    end else begin
      if (core_live) begin
        core_live = 0;
        models.delete();
        fork_base.delete();
        fork_open = 0;
        fork_closing = 0;
      end
      if (core_low_edges >= 8 || (core_high_edges > 0 && core_last_low_run >= 8)) begin
        if (xalarm !== '0) fail($sformatf("xalarm %016x in reset, edge %0d", xalarm, core_edge));
      end
    end
    next_bundle();
  end

  // reset pulses, with their fabric edges for the response rules

  typedef struct {
    longint first_edge;
    longint rise_edge;
  } pulse_t;

  pulse_t fabric_pulses[$];
  pulse_t core_pulses[$];

  // a rise early in a fabric cycle lets the next address phase be sampled at the first edge after it
  function automatic longint rise_time_ps(longint t_ps, bit align);
    longint offset;
    forever begin
      offset = (t_ps - fabric_origin_ps) % fabric_period_ps;
      if (edge_distance_ps(t_ps) >= 100 && (!align || (offset >= 150 && offset <= 1000))) return t_ps;
      t_ps += 20;
    end
  endfunction

  // one pulse of one or both pins, clear of clock edges and on record from its fall
  task automatic reset_pulse(bit core_pin, bit fabric_pin, real width_ns, bit align = 0);
    longint fall_ps;
    longint rise_ps;
    longint now_ps;
    real now_ns;
    pulse_t pulse;
    int core_index;
    int fabric_index;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    fall_ps = safe_time_ps(now_ps);
    #((fall_ps - now_ps) / 1000.0);
    pulse.first_edge = fabric_edge + 1;
    pulse.rise_edge = 64'h7FFF_FFFF_FFFF;
    core_index = core_pulses.size();
    fabric_index = fabric_pulses.size();
    if (core_pin) core_pulses.push_back(pulse);
    if (fabric_pin) fabric_pulses.push_back(pulse);
    if (core_pin) core_rst_n = 0;
    if (fabric_pin) fabric_rst_n = 0;
    rise_ps = rise_time_ps(fall_ps + longint'(width_ns * 1000.0), align);
    #((rise_ps - fall_ps) / 1000.0);
    if (core_pin) core_rst_n = 1;
    if (fabric_pin) fabric_rst_n = 1;
    if (core_pin) reset_seen = 1;
    if (fabric_pin) fabric_reset_seen = 1;
    if (core_pin) core_pulses[core_index].rise_edge = fabric_edge + 1;
    if (fabric_pin) fabric_pulses[fabric_index].rise_edge = fabric_edge + 1;
  endtask

  // AHB-Lite master

  typedef struct {
    bit write;
    bit [16:0] addr;
    bit [31:0] wdata;
    bit [2:0] size;
    int gap;
    bit [31:0] rdata;
    bit error;
    longint core_a;
    longint core_b;
    longint fabric_a;
    longint fabric_d;
  } ahb_t;

  ahb_t ahb_list[$];
  longint addresses_sampled;
  int transfers_done;
  int transfers_error;

  function automatic void add_read(bit [16:0] addr, int gap = 0);
    ahb_list.push_back('{write: 1'b0, addr: addr, wdata: 32'd0, size: 3'd2, gap: gap, rdata: 32'd0, error: 1'b0,
                         core_a: 0, core_b: 0, fabric_a: 0, fabric_d: 0});
  endfunction

  function automatic void add_write(bit [16:0] addr, bit [31:0] wdata, int gap = 0, bit [2:0] size = 3'd2);
    ahb_list.push_back('{write: 1'b1, addr: addr, wdata: wdata, size: size, gap: gap, rdata: 32'd0, error: 1'b0,
                         core_a: 0, core_b: 0, fabric_a: 0, fabric_d: 0});
  endfunction

  function automatic void add_slot_read(int index, int gap = 0);
    add_read(ADDR_SLOT + 17'(8 * index), gap);
    add_read(ADDR_SLOT + 17'(8 * index + 4));
  endfunction

  function automatic void add_log_read(int index, int gap = 0);
    add_read(ADDR_LOG + 17'(8 * index), gap);
    add_read(ADDR_LOG + 17'(8 * index + 4));
  endfunction

  function automatic bit [3:0] acting_command(ahb_t transfer);
    if (!transfer.write || transfer.addr != ADDR_CONTROL || transfer.size != 3'd2) return 4'd0;
    return transfer.wdata[3:0] & (CMD_CLEAR | CMD_BIST | CMD_LOG_RESET);
  endfunction

  // runs the list back to back, the next address phase overlapping the current data phase
  task automatic ahb_run();
    int count;
    int address_index;
    int data_index;
    int gap_left;
    int waited;
    bit error_cycle;
    count = ahb_list.size();
    address_index = 0;
    data_index = -1;
    gap_left = count != 0 ? ahb_list[0].gap : 0;
    error_cycle = 0;
    waited = 0;
    while (address_index < count || data_index >= 0) begin
      @(negedge fabric_clk);
      if (data_index >= 0) ahb_hwdata = ahb_list[data_index].wdata;
      // a command waits until the candidates of the one before are settled
      if (address_index < count && gap_left == 0 && fork_open && acting_command(ahb_list[address_index]) != 0) begin
        gap_left = 1;
      end
      if (address_index < count && gap_left == 0) begin
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = ahb_list[address_index].addr;
        ahb_hwrite = ahb_list[address_index].write;
        ahb_hsize = ahb_list[address_index].size;
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_haddr = 17'($urandom);
        ahb_hwrite = 1'($urandom);
      end
      #0.01;
      // an idle cycle gets an OKAY with no wait state
      if (data_index < 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b after an idle cycle", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hreadyout === 1'b1) begin
        if (data_index >= 0) begin
          ahb_list[data_index].rdata = ahb_hrdata;
          ahb_list[data_index].error = (ahb_hresp === 1'b1);
          ahb_list[data_index].core_b = core_edge;
          ahb_list[data_index].fabric_d = fabric_edge + 1;
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("ahb_hresp unknown");
          if (ahb_hresp === 1'b1 && !error_cycle) fail($sformatf("one-cycle ERROR response at %05x", ahb_list[data_index].addr));
          if (acting_command(ahb_list[data_index]) != 0) fork_end(ahb_list[data_index].error);
          transfers_done++;
          if (ahb_list[data_index].error) transfers_error++;
        end
        if (address_index < count && gap_left == 0) begin
          ahb_list[address_index].core_a = core_edge;
          ahb_list[address_index].fabric_a = fabric_edge + 1;
          addresses_sampled++;
          if (acting_command(ahb_list[address_index]) != 0 && core_live) fork_begin(acting_command(ahb_list[address_index]));
          data_index = address_index;
          address_index++;
          gap_left = address_index < count ? ahb_list[address_index].gap : 0;
        end else begin
          data_index = -1;
          if (gap_left > 0) gap_left--;
        end
        error_cycle = 0;
        waited = 0;
      end else begin
        if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout unknown");
        if (error_cycle) fail("ERROR response longer than two cycles");
        error_cycle = (ahb_hresp === 1'b1);
        waited++;
        if (waited > 200) begin
          fail($sformatf("ahb_hreadyout stuck low for 200 cycles, transfer %0d", data_index));
          finish_run();
        end
      end
    end
  endtask

  // response checks

  typedef enum int {RESULT_OKAY, RESULT_EITHER, RESULT_ERROR} result_t;

  // what the reset rules allow, and whether a core reset touched the transfer
  function automatic result_t reset_rule(ahb_t transfer, bit core_resource, output bit core_touched);
    result_t rule;
    rule = RESULT_OKAY;
    core_touched = 0;
    foreach (fabric_pulses[i]) begin
      if (transfer.fabric_a >= fabric_pulses[i].first_edge + 2 && transfer.fabric_a <= fabric_pulses[i].rise_edge + 1) begin
        rule = RESULT_ERROR;
      end else if (transfer.fabric_a < fabric_pulses[i].first_edge + 2 && transfer.fabric_d >= fabric_pulses[i].first_edge) begin
        if (rule == RESULT_OKAY) rule = RESULT_EITHER;
      end
    end
    if (core_resource) begin
      foreach (core_pulses[i]) begin
        if (transfer.fabric_a >= core_pulses[i].first_edge + 4 && transfer.fabric_a <= core_pulses[i].rise_edge) begin
          rule = RESULT_ERROR;
          core_touched = 1;
        end else if ((transfer.fabric_a < core_pulses[i].first_edge + 4 && transfer.fabric_d >= core_pulses[i].first_edge) ||
                     (transfer.fabric_a > core_pulses[i].rise_edge && transfer.fabric_a <= core_pulses[i].rise_edge + 5)) begin
          if (rule == RESULT_OKAY) rule = RESULT_EITHER;
          core_touched = 1;
        end
      end
    end
    return rule;
  endfunction

  function automatic string transfer_text(ahb_t transfer);
    string text;
    text = $sformatf("%05x at fabric edges %0d..%0d", transfer.addr, transfer.fabric_a, transfer.fabric_d);
    foreach (fabric_pulses[i]) begin
      if (fabric_pulses[i].rise_edge + 8 > transfer.fabric_a && fabric_pulses[i].first_edge < transfer.fabric_d + 8) begin
        text = {text, $sformatf(", fabric reset %0d..%0d", fabric_pulses[i].first_edge, fabric_pulses[i].rise_edge)};
      end
    end
    foreach (core_pulses[i]) begin
      if (core_pulses[i].rise_edge + 8 > transfer.fabric_a && core_pulses[i].first_edge < transfer.fabric_d + 8) begin
        text = {text, $sformatf(", core reset %0d..%0d", core_pulses[i].first_edge, core_pulses[i].rise_edge)};
      end
    end
    return text;
  endfunction

  function automatic bit valid_address(bit [16:0] addr);
    if (addr[1:0] != 0) return 0;
    if (addr <= ADDR_CYCLE) return 1;
    if (addr >= ADDR_SNAP && addr <= ADDR_SNAP + 17'h10) return 1;
    if (addr >= ADDR_LOG && addr < ADDR_LOG + 17'(8 * LOG_SIZE)) return 1;
    return addr >= ADDR_SLOT;
  endfunction

  // keep the candidates for which the test holds
  typedef enum int {CHECK_STATUS, CHECK_COUNTER, CHECK_SNAPSHOT, CHECK_SLOT, CHECK_LOG} check_t;

  function automatic bit candidate_ok(xpc_model model, check_t kind, int which, bit error, bit [31:0] low_word,
                                      bit [31:0] high_word, longint low, longint high);
    case (kind)
      CHECK_STATUS: return !error && model.status_in_window(low_word, low - 3, high);
      CHECK_COUNTER: return !error && model.counter_in_window(which, low_word, low - 3, high);
      CHECK_SNAPSHOT: return !error && model.snapshot_ok(which, low_word);
      CHECK_SLOT: return model.slot_read_ok(which, error, low_word, high_word, low - 3, high);
      default: return model.log_read_ok(which, error, low_word, high_word, low - 3, high);
    endcase
  endfunction

  function automatic void keep_candidates(string what, check_t kind, int which, bit error, bit [31:0] low_word,
                                          bit [31:0] high_word, longint low, longint high);
    xpc_model kept[$];
    foreach (models[i]) begin
      if (candidate_ok(models[i], kind, which, error, low_word, high_word, low, high)) kept.push_back(models[i]);
    end
    if (trace_host && kept.size() != models.size()) $display("%s: %0d of %0d candidates kept", what, kept.size(), models.size());
    if (kept.size() != 0) begin
      models = kept;
      return;
    end
    if (models.size() == 0) return;
    if (trace_host) begin
      foreach (models[i]) $display("  candidate %0d: taken %0d dropped %0d overflow %0d log %0d clear %0d..%0d arm %0d", i,
                                   models[i].count[CNT_TAKEN], models[i].count[CNT_DROPPED], models[i].count[CNT_OVERFLOW],
                                   models[i].log_count, models[i].clear_last - 2047, models[i].clear_last, models[i].arm_edge);
    end
    case (kind)
      CHECK_SLOT: fail($sformatf("%s: error %0b, hi %08x lo %08x; model %010x before %010x, written at %0d, window %0d..%0d",
                                 what, error, high_word, low_word, models[0].slot[which], models[0].slot_before[which],
                                 models[0].slot_edge[which], low, high));
      CHECK_LOG: fail($sformatf("%s: error %0b, lo %08x hi %08x; model %016x, count %0d", what, error, low_word, high_word,
                                models[0].log_record[which], models[0].log_count));
      CHECK_SNAPSHOT: fail($sformatf("%s: %0d, model %0d..%0d", what, low_word, models[0].snapshot[0].low[which],
                                     models[0].snapshot[0].high[which]));
      CHECK_COUNTER: fail($sformatf("%s: error %0b, %0d, model %0d..%0d", what, error, low_word,
                                    models[0].sample_at(low - 3).value[which], models[0].sample_at(high).value[which]));
      default: fail($sformatf("%s: error %0b, %08x, model %03x..%03x", what, error, low_word,
                              models[0].sample_at(low - 3).status, models[0].sample_at(high).status));
    endcase
  endfunction

  // the last LO read of each kind, for its HI read
  ahb_t last_low [2];
  bit last_low_valid [2];
  bit last_low_touched [2];

  // checks every response of the last run of the master, in order
  task automatic ahb_check();
    longint last_b;
    last_b = 0;
    foreach (ahb_list[i]) if (ahb_list[i].core_b > last_b) last_b = ahb_list[i].core_b;
    wait (!fork_open || !core_live);
    wait (model_edge >= last_b || !core_live);
    foreach (ahb_list[i]) check_response(ahb_list[i]);
  endtask

  function automatic void check_response(ahb_t transfer);
    result_t rule;
    bit touched;
    bit core_resource;
    bit [16:0] addr;
    int kind;
    int index;
    int which;
    addr = transfer.addr;
    if (trace_host) $display("host %t: %s write %0b data %08x error %0b rdata %08x core %0d..%0d", $realtime, transfer_text(transfer),
                             transfer.write, transfer.wdata, transfer.error, transfer.rdata, transfer.core_a, transfer.core_b);
    core_resource = addr != ADDR_ID;
    if (!valid_address(addr) || transfer.size != 3'd2) begin
      if (!transfer.error) fail($sformatf("no ERROR for address %05x size %0d", addr, transfer.size));
      return;
    end
    rule = reset_rule(transfer, core_resource, touched);
    if (rule == RESULT_ERROR && !transfer.error) begin
      fail($sformatf("OKAY for %s", transfer_text(transfer)));
    end
    // a core reset between the response and this check leaves only models that start after it
    if (core_resource && core_live && reference() != null && reference().first_edge > transfer.core_b) touched = 1;

    // snapshot and commands
    if (transfer.write) begin
      if (transfer.error && rule == RESULT_OKAY) fail($sformatf("ERROR for a write to %s", transfer_text(transfer)));
      if (addr == ADDR_CONTROL && transfer.wdata[3]) begin
        foreach (models[i]) begin
          if (touched) models[i].snapshot_known = 0;
          else models[i].snapshot_taken(transfer.core_a, transfer.core_b, transfer.error);
        end
      end
      return;
    end

    // HI halves pair with the last LO read of their kind
    if (addr >= ADDR_LOG && (addr[2] == 1'b1)) begin
      kind = addr >= ADDR_SLOT ? 1 : 0;
      if (transfer.error) begin
        if (rule == RESULT_OKAY && core_live) begin
          bit idle_somewhere;
          xpc_model model;
          model = reference();
          if (model != null && !model.busy_somewhere(transfer.core_a - 3, transfer.core_b, idle_somewhere)) begin
            fail($sformatf("ERROR for a HI read at %s", transfer_text(transfer)));
          end
        end
        return;
      end
      if (!last_low_valid[kind] || last_low_touched[kind] || touched || !core_live) return;
      if (kind == 1) begin
        index = (last_low[kind].addr - ADDR_SLOT) / 8;
        keep_candidates($sformatf("slot %0d (lane %0d step %0d)", index, index / ENTRIES, index % ENTRIES), CHECK_SLOT,
                        index, last_low[kind].error, last_low[kind].rdata, transfer.rdata, last_low[kind].core_a,
                        last_low[kind].core_b);
      end else begin
        index = (last_low[kind].addr - ADDR_LOG) / 8;
        keep_candidates($sformatf("log record %0d", index), CHECK_LOG, index, last_low[kind].error, last_low[kind].rdata,
                        transfer.rdata, last_low[kind].core_a, last_low[kind].core_b);
      end
      return;
    end
    // an error on a LO read is judged with its HI read, against the clear and BIST windows
    if (addr >= ADDR_LOG) begin
      kind = addr >= ADDR_SLOT ? 1 : 0;
      last_low[kind] = transfer;
      last_low_touched[kind] = touched;
      last_low_valid[kind] = !(transfer.error && rule != RESULT_OKAY);
      return;
    end

    // registers
    if (transfer.error) begin
      if (rule == RESULT_OKAY) fail($sformatf("ERROR for a read of %s", transfer_text(transfer)));
      return;
    end
    if (addr == ADDR_ID) begin
      if (transfer.rdata != ID_VALUE) fail($sformatf("ID reads %08x", transfer.rdata));
      return;
    end
    if (touched || !core_live) return;
    case (addr)
      ADDR_STATUS: keep_candidates("STATUS", CHECK_STATUS, 0, 0, transfer.rdata, 0, transfer.core_a, transfer.core_b);
      ADDR_CONTROL: if (transfer.rdata != 0) fail($sformatf("CONTROL reads %08x", transfer.rdata));
      ADDR_LOG_COUNT: keep_candidates("LOG_COUNT", CHECK_COUNTER, CNT_LOG_COUNT, 0, transfer.rdata, 0, transfer.core_a,
                                      transfer.core_b);
      ADDR_CYCLE: keep_candidates("CYCLE", CHECK_COUNTER, CNT_EMULATED, 0, transfer.rdata, 0, transfer.core_a, transfer.core_b);
      default: begin
        which = (addr - ADDR_SNAP) / 4;
        case (which)
          0: keep_candidates("SNAP_CYCLES", CHECK_SNAPSHOT, CNT_CYCLES, 0, transfer.rdata, 0, 0, 0);
          1: keep_candidates("SNAP_EVALS", CHECK_SNAPSHOT, CNT_EVALS, 0, transfer.rdata, 0, 0, 0);
          2: keep_candidates("SNAP_TAKEN", CHECK_SNAPSHOT, CNT_TAKEN, 0, transfer.rdata, 0, 0, 0);
          3: keep_candidates("SNAP_DROPPED", CHECK_SNAPSHOT, CNT_DROPPED, 0, transfer.rdata, 0, 0, 0);
          default: keep_candidates("SNAP_OVERFLOW", CHECK_SNAPSHOT, CNT_OVERFLOW, 0, transfer.rdata, 0, 0, 0);
        endcase
      end
    endcase
  endfunction

  // One process runs the master for every caller, which keeps the simulator from copying the
  // master and its checks into each call site.
  int host_mode;
  bit host_pending;

  initial begin
    host_pending = 0;
    forever begin
      wait (host_pending);
      if (host_mode != 2) ahb_run();
      if (host_mode != 0) ahb_check();
      host_pending = 0;
    end
  end

  // mode 0 runs the list, 1 runs and checks it, 2 only checks it
  task automatic host_request(int mode);
    host_mode = mode;
    host_pending = 1;
    wait (!host_pending);
  endtask

  task automatic host(bit check = 1);
    host_request(check ? 1 : 0);
  endtask

  task automatic read_register(bit [16:0] addr, output bit [31:0] value, output bit error);
    ahb_list.delete();
    add_read(addr);
    host();
    value = ahb_list[0].rdata;
    error = ahb_list[0].error;
  endtask

  task automatic write_register(bit [16:0] addr, bit [31:0] value);
    ahb_list.delete();
    add_write(addr, value);
    host();
  endtask

  task automatic read_slot(int index, output bit [31:0] low_word, output bit [31:0] high_word, output bit error);
    ahb_list.delete();
    add_slot_read(index);
    host();
    low_word = ahb_list[0].rdata;
    high_word = ahb_list[1].rdata;
    error = ahb_list[0].error;
  endtask

  task automatic read_log(int index, output bit [31:0] low_word, output bit [31:0] high_word, output bit error);
    ahb_list.delete();
    add_log_read(index);
    host();
    low_word = ahb_list[0].rdata;
    high_word = ahb_list[1].rdata;
    error = ahb_list[0].error;
  endtask

  // common sequences

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_directed();
    wait (directed.size() == 0);
  endtask

  // traffic off, and nothing left on the event path of any candidate
  task automatic drain();
    int waited;
    bit busy;
    stream_on = 0;
    wait (directed.size() == 0);
    waited = 0;
    do begin
      core_cycles(4);
      busy = fork_open;
      foreach (models[i]) if (!models[i].idle()) busy = 1;
      waited++;
    end while (busy && waited < 2000);
    if (busy) fail("event path never drained");
    core_cycles(4);
  endtask

  task automatic wait_not_busy();
    bit [31:0] value;
    bit error;
    int polls;
    polls = 0;
    do begin
      core_cycles(200);
      read_register(ADDR_STATUS, value, error);
      polls++;
    end while ((error || value[1:0] != 0) && polls < 400);
    if (polls >= 400) fail("clear or BIST never finished");
  endtask

  // a snapshot, the counters, new log records, and new and random slots
  longint last_full_check;

  task automatic full_check(string tag);
    xpc_model model;
    int slots[$];
    int records;
    drain();
    model = reference();
    if (model == null) return;
    ahb_list.delete();
    add_write(ADDR_CONTROL, 32'h8);
    for (int i = 0; i < 5; i++) add_read(ADDR_SNAP + 17'(4 * i));
    add_read(ADDR_LOG_COUNT);
    add_read(ADDR_CYCLE);
    add_read(ADDR_STATUS);
    host();
    model = reference();
    records = 0;
    ahb_list.delete();
    for (int i = 0; i < model.log_count; i++) begin
      if ((model.log_edge[i] > last_full_check && records < 64) || $urandom_range(31) == 0) begin
        add_log_read(i);
        records++;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (model.slot_edge[s] > last_full_check && model.slot[s][38] && slots.size() < 48) slots.push_back(s);
    end
    repeat (12) slots.push_back($urandom_range(SLOTS - 1));
    foreach (slots[i]) add_slot_read(slots[i]);
    host();
    merge_candidates();
    last_full_check = model_edge;
    $display("check %s: %0d candidates, log %0d (%0d read), %0d slots read, taken %0d dropped %0d overflow %0d",
             tag, models.size(), reference().log_count, records, slots.size(), reference().count[CNT_TAKEN],
             reference().count[CNT_DROPPED], reference().count[CNT_OVERFLOW]);
  endtask

  // the pins are low from time zero; the pulse ends the minimum length after both clocks run
  task automatic initial_reset();
    #2;
    reset_pulse(1, 1, RESET_NS);
    wait (core_live);
  endtask

  // one emulated cycle of 128 steps, from a table of lane words per step
  bit [3199:0] cycle_steps [ENTRIES];

  function automatic void clear_steps();
    foreach (cycle_steps[s]) cycle_steps[s] = '0;
  endfunction

  function automatic void set_lane(int step, int lane, bit [49:0] word);
    cycle_steps[step][50 * lane +: 50] = word;
  endfunction

  task automatic push_cycle();
    for (int s = 0; s < ENTRIES; s++) push_bundle(7'(s), cycle_steps[s]);
  endtask

  function automatic bit [31:0] emulated_now();
    xpc_model model;
    model = reference();
    return model == null ? 32'd0 : model.count[CNT_EMULATED];
  endfunction

  // expected value from the specification, independent of the model
  task automatic expect_slot(int lane, int step, bit valid, bit [5:0] source, bit [31:0] cycle, string what);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    read_slot(ENTRIES * lane + step, low_word, high_word, error);
    if (error || high_word != {25'd0, valid, source} || (valid && low_word != cycle)) begin
      fail($sformatf("%s: slot lane %0d step %0d reads error %0b hi %08x lo %08x, expected valid %0b source %0d cycle %0d",
                     what, lane, step, error, high_word, low_word, valid, source, cycle));
    end
  endtask

  task automatic expect_log(int index, int lane, int step, bit [5:0] source, bit onset, bit [31:0] cycle, string what);
    bit [31:0] low_word;
    bit [31:0] high_word;
    bit error;
    read_log(index, low_word, high_word, error);
    if (error || low_word != cycle || high_word != {12'd0, onset, source, 7'(step), 6'(lane)}) begin
      fail($sformatf("%s: log %0d reads error %0b hi %08x lo %08x, expected lane %0d step %0d source %0d onset %0b cycle %0d",
                     what, index, error, high_word, low_word, lane, step, source, onset, cycle));
    end
  endtask

  task automatic expect_register(bit [16:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    bit error;
    read_register(addr, value, error);
    if (error || ((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s: %05x reads error %0b %08x, expected %08x under mask %08x", what, addr, error, value, expected, mask));
    end
  endtask

  `include "xpc_top_tests.svh"

  // run

  initial begin
    longint limit_ns;
    $timeformat(-9, 1, " ns", 0);
    error_count = 0;
    finished = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    instr_valid = 0;
    instr_step = '0;
    instr_data = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    drive_valid = 0;
    drive_step = '0;
    drive_data = '0;
    stream_on = 0;
    stream_step = '0;
    gap_per_mille = 0;
    xsource_per_mille = 0;
    check_per_mille = 0;
    unknown_per_mille = 0;
    broadcast_per_mille = 0;
    mask_tables = 0;
    stream_lanes = '1;
    valid_bundles = 0;
    directed_taken = 0;
    held = 0;
    held_step = '0;
    held_data = '0;
    model_hold = 0;
    reset_seen = 0;
    fabric_reset_seen = 0;
    power_up = 0;
    addresses_sampled = 0;
    noise_data = '0;
    for (int l = 0; l < LANES; l++) noise_data[50 * l +: 50] = {2'b11, 48'({$urandom, $urandom})};
    fork_open = 0;
    fork_closing = 0;
    fork_error = 0;
    fork_command = '0;
    fork_last_edge = 0;
    model_edge = 0;
    core_live = 0;
    most_candidates = 1;
    transfers_done = 0;
    transfers_error = 0;
    last_low_valid[0] = 0;
    last_low_valid[1] = 0;
    last_full_check = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "review";
    trace_host = $test$plusargs("trace_host");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 400000;
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none
    run_test(test_name);
    $display("test %s: %0d core cycles, %0d valid bundles, %0d host transfers (%0d ERROR), at most %0d candidates",
             test_name, core_edge, valid_bundles, transfers_done, transfers_error, most_candidates);
    finish_run();
  end

endmodule
