`timescale 1ns/1ps

module xpc_cycle_rebuild_tb;

  localparam bit [16:0] ADDR_STATUS = 17'h00004;
  localparam bit [16:0] ADDR_CONTROL = 17'h00008;
  localparam bit [16:0] ADDR_LOG_COUNT = 17'h0000C;
  localparam bit [16:0] ADDR_CYCLE = 17'h00010;
  localparam bit [16:0] ADDR_LOG = 17'h01000;
  localparam bit [16:0] ADDR_SLOT = 17'h10000;
  localparam bit [31:0] CMD_LOG_RESET = 32'h4;
  localparam int RANDOM_EVENTS = 24;
  localparam int FIRST_RANDOM_STEP = 90;

  real core_period_ns;
  int seed;
  int error_count;

  logic core_clk;
  logic fabric_clk;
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
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [31:0] scan_out;

  xpc_top dut (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH ERROR at %t: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.888889;
    core_clk = 0;
    forever #(core_period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    fabric_clk = 0;
    #0.3;
    forever #1.25 fabric_clk = !fabric_clk;
  end

  initial begin
    #40us;
    fail("watchdog");
    finish_run();
  end

  // cycle n ends at edge n after core_rst_n rises, and the banks take in the odd cycles
  longint core_edges;

  always @(posedge core_clk) core_edges <= core_rst_n === 1'b1 ? core_edges + 1 : 0;

  // AHB-Lite master, one transfer at a time
  task automatic ahb_transfer(bit write, bit [16:0] address, bit [31:0] write_data, output bit [31:0] read_data,
                              output bit error);
    int waited;
    @(negedge fabric_clk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge fabric_clk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (waited == 200) begin
      fail($sformatf("no response at %05x", address));
      finish_run();
    end
    read_data = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
  endtask

  task automatic ahb_read(bit [16:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'd0, data, error);
    if (error) fail($sformatf("ERROR response to the read of %05x", address));
  endtask

  task automatic ahb_write(bit [16:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit error;
    ahb_transfer(1, address, data, ignored, error);
    if (error) fail($sformatf("ERROR response to the write of %05x", address));
  endtask

  // events on an empty path, and the count of valid step-0 bundles
  typedef struct {
    string name;
    int lane;
    int step;
    bit [1:0] bits;
    bit [31:0] sent_cycle;
    longint take_edge;
    bit [31:0] taken_cycle;
    bit [2:0] steps_near;
  } event_t;

  event_t events[$];
  bit [31:0] emulated;

  // called just after a falling edge, for the bundle sampled at the next rising edge
  function automatic void put(bit valid, bit [6:0] step, int lane = -1, string name = "");
    longint sample_edge;
    bit step_zero;
    sample_edge = core_edges + 1;
    step_zero = valid && step == 7'd0;
    foreach (events[k]) begin
      if (sample_edge == events[k].take_edge) events[k].taken_cycle = emulated;
      if (step_zero && sample_edge >= events[k].take_edge - 2 && sample_edge <= events[k].take_edge) begin
        events[k].steps_near |= 3'b1 << (events[k].take_edge - sample_edge);
      end
    end
    instr_valid = valid;
    instr_step = step;
    instr_data = '0;
    if (lane >= 0) begin
      if (sample_edge % 2 == 0) fail($sformatf("%s sampled at even edge %0d", name, sample_edge));
      instr_data[50 * lane + 48] = 1;
      instr_data[50 * lane + 49] = 1;
      events.push_back('{name: name, lane: lane, step: int'(step), bits: emulated[1:0], sent_cycle: emulated,
                         take_edge: sample_edge + 10, taken_cycle: 32'd0, steps_near: 3'd0});
    end
    if (step_zero) emulated++;
  endfunction

  task automatic drive(bit valid, bit [6:0] step);
    @(negedge core_clk);
    put(valid, step);
  endtask

  // an idle bundle first when the next edge is even
  task automatic drive_event(int lane, bit [6:0] step, string name);
    @(negedge core_clk);
    if (core_edges % 2 == 1) begin
      put(0, 7'd0);
      @(negedge core_clk);
    end
    put(1, step, lane, name);
  endtask

  function automatic bit [31:0] rebuild(bit [31:0] count, bit [1:0] bits);
    return count - ((count - 32'(bits)) & 32'd3);
  endfunction

  // Directed takes. The take falls at edge e + 10 for an event sampled at edge e, so edge
  // e + 9 opens the take's cycle and e + 8 is the edge before it. Age is the number of
  // step-0 bundles after the event up to the opening edge.
  typedef struct {
    string name;
    int lane;
    int step;
    bit [1:0] bits;
    int age;
    bit step_before;
    bit step_opening;
    bit step_take;
  } rebuild_case_t;

  rebuild_case_t cases [11];

  initial begin
    cases[0] = '{"a: C steps to 4n at the opening edge only, bits 0", 1, 70, 2'd0, 4, 0, 1, 0};
    cases[1] = '{"b: C steps to 4n + 1 at both edges, bits 1", 6, 71, 2'd1, 4, 1, 1, 0};
    cases[2] = '{"c: C steps to 4n at both edges, bits 0", 33, 72, 2'd0, 4, 1, 1, 0};
    cases[3] = '{"C steps to 4n at the edge before only, bits 0", 39, 73, 2'd0, 4, 1, 0, 0};
    cases[4] = '{"C steps to 4n at the opening edge only, bits 1", 12, 74, 2'd1, 3, 0, 1, 0};
    cases[5] = '{"C steps to 4n at the opening edge only, bits 3", 19, 75, 2'd3, 1, 0, 1, 0};
    cases[6] = '{"C steps to 4n + 1 at both edges, bits 0", 44, 76, 2'd0, 5, 1, 1, 0};
    cases[7] = '{"C steps to 4n + 1 at both edges, bits 2", 50, 77, 2'd2, 3, 1, 1, 0};
    cases[8] = '{"C steps to 4n + 1 at the opening edge only, bits 1", 25, 78, 2'd1, 4, 0, 1, 0};
    cases[9] = '{"C at 4n + 3 steps at the take edge, bits 0", 59, 79, 2'd0, 3, 0, 0, 1};
    cases[10] = '{"C at 4n with no step near the take, bits 3", 30, 80, 2'd3, 1, 0, 0, 0};
  end

  task automatic run_case(rebuild_case_t test_case);
    bit step_zero;
    while (emulated[1:0] != test_case.bits) drive(1, 7'd0);
    drive_event(test_case.lane, 7'(test_case.step), test_case.name);
    for (int offset = 1; offset <= 10; offset++) begin
      case (offset)
        8: step_zero = test_case.step_before;
        9: step_zero = test_case.step_opening;
        10: step_zero = test_case.step_take;
        default: step_zero = offset <= test_case.age - test_case.step_before - test_case.step_opening;
      endcase
      drive(step_zero, 7'd0);
    end
    drive(0, 7'd0);
    drive(0, 7'd0);
  endtask

  // Step-0 bundles one to six cycles apart, with one X source at a time. The next event
  // waits 12 cycles, by which time the last one has left its bank.
  task automatic run_random();
    int until_step;
    int since_event;
    int sent;
    until_step = $urandom_range(1, 6);
    since_event = 12;
    sent = 0;
    while (sent < RANDOM_EVENTS) begin
      @(negedge core_clk);
      until_step--;
      since_event++;
      if (until_step == 0) begin
        put(1, 7'd0);
        until_step = $urandom_range(1, 6);
      end else if (since_event >= 12 && core_edges % 2 == 0 && $urandom_range(3) == 0) begin
        put(1, 7'(FIRST_RANDOM_STEP + sent), $urandom_range(63), $sformatf("random %0d", sent));
        since_event = 0;
        sent++;
      end else begin
        put(0, 7'd0);
      end
    end
    repeat (12) drive(0, 7'd0);
  endtask

  task automatic check_event(int index);
    event_t sent;
    int slot;
    bit [31:0] expected;
    bit [31:0] low;
    bit [31:0] high;
    sent = events[index];
    slot = 128 * sent.lane + sent.step;
    expected = rebuild(sent.taken_cycle, sent.bits);
    ahb_read(ADDR_SLOT + 17'(8 * slot), low);
    ahb_read(ADDR_SLOT + 17'(8 * slot + 4), high);
    if (low != expected || high != {25'd0, 1'b1, 6'(sent.lane)}) begin
      fail($sformatf("%s: slot of lane %0d step %0d reads %08x %08x, expected cycle %0d (0x%08x), source lane %0d",
                     sent.name, sent.lane, sent.step, high, low, expected, expected, sent.lane));
    end
    ahb_read(ADDR_LOG + 17'(8 * index), low);
    ahb_read(ADDR_LOG + 17'(8 * index + 4), high);
    if (low != expected || high != {12'd0, 1'b1, 6'(sent.lane), 7'(sent.step), 6'(sent.lane)}) begin
      fail($sformatf("%s: log record %0d reads %08x %08x, expected cycle %0d (0x%08x), lane %0d step %0d",
                     sent.name, index, high, low, expected, expected, sent.lane, sent.step));
    end
  endtask

  initial begin
    bit [31:0] data;
    int polls;
    error_count = 0;
    emulated = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_rst_n = 0;
    fabric_rst_n = 0;
    instr_valid = 0;
    instr_step = '0;
    instr_data = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    // resets, 30 ns against the 20 ns minimum
    #30;
    @(negedge fabric_clk);
    fabric_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;

    // clear after reset, then an empty log
    repeat (40) @(negedge core_clk);
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, data);
      polls++;
    end while (data[0] && polls < 400);
    if (data[0]) fail("timestamp clear still busy");
    ahb_write(ADDR_CONTROL, CMD_LOG_RESET);

    // known entries, so that every X source is an onset
    for (int step = 1; step < 128; step++) drive(1, 7'(step));
    repeat (4) drive(0, 7'd0);

    foreach (cases[k]) run_case(cases[k]);
    run_random();

    // the bench's plan and count against the design's
    foreach (cases[k]) begin
      if (events[k].steps_near != {cases[k].step_before, cases[k].step_opening, cases[k].step_take} ||
          events[k].taken_cycle - events[k].sent_cycle != cases[k].age) begin
        fail($sformatf("%s: plan not met, steps near the take %03b, age %0d", cases[k].name, events[k].steps_near,
                       events[k].taken_cycle - events[k].sent_cycle));
      end
      $display("%s: lane %0d step %0d, C %0d at the take, expected cycle %0d", cases[k].name, cases[k].lane,
               cases[k].step, events[k].taken_cycle, rebuild(events[k].taken_cycle, events[k].bits));
    end
    ahb_read(ADDR_CYCLE, data);
    if (data != emulated) fail($sformatf("CYCLE reads %0d, expected %0d", data, emulated));
    ahb_read(ADDR_LOG_COUNT, data);
    if (data != events.size()) fail($sformatf("LOG_COUNT reads %0d, expected %0d", data, events.size()));

    foreach (events[k]) check_event(k);
    finish_run();
  end

endmodule
