module xpc_top (
    input  wire          core_clk,
    input  wire          fabric_clk,
    input  wire          scan_clk0,
    input  wire          scan_clk1,
    input  wire          scan_clk2,
    input  wire          scan_clk3,
    input  wire          core_rst_n,
    input  wire          fabric_rst_n,
    input  wire          instr_valid,
    input  wire [6:0]    instr_step,
    input  wire [3199:0] instr_data,
    output wire [63:0]   xalarm,
    input  wire          ahb_hsel,
    input  wire [16:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,
    input  wire          test_mode,
    input  wire          scan_en,
    input  wire [31:0]   scan_in,
    output wire [31:0]   scan_out
);

    // group g clocks row g + 1, and group 0 also the top
    wire       core_enable;
    wire       shift = test_mode & scan_en;
    wire [3:0] group_clk;
    wire       host_clk;
    wire       clk = group_clk[0];

    xpc_capture_control u_capture (
        .core_clk(core_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .core_enable(core_enable)
    );

    xpc_clock_group u_clock_group0 (
        .func_clk(core_clk),
        .scan_clk(scan_clk0),
        .func_enable(core_enable),
        .shift_enable(shift),
        .clk(group_clk[0])
    );

    xpc_clock_group u_clock_group1 (
        .func_clk(core_clk),
        .scan_clk(scan_clk1),
        .func_enable(core_enable),
        .shift_enable(shift),
        .clk(group_clk[1])
    );

    xpc_clock_group u_clock_group2 (
        .func_clk(core_clk),
        .scan_clk(scan_clk2),
        .func_enable(core_enable),
        .shift_enable(shift),
        .clk(group_clk[2])
    );

    xpc_clock_group u_clock_group3 (
        .func_clk(core_clk),
        .scan_clk(scan_clk3),
        .func_enable(core_enable),
        .shift_enable(shift),
        .clk(group_clk[3])
    );

    // fabric_clk is held off in capture
    xpc_clock_group u_clock_fabric (
        .func_clk(fabric_clk),
        .scan_clk(scan_clk0),
        .func_enable(~test_mode),
        .shift_enable(shift),
        .clk(host_clk)
    );

    // resets
    wire rst_n;
    wire host_rst_n;
    wire host_core_rst_n;

    // The banks take the synchronizer's output straight, without the bypass
    // for test mode, in which they are idle anyway, so that its own branch
    // reaches them.
    wire bank_rst_n;

    xpc_reset_sync u_core_reset (
        .clk(clk),
        .test_mode(test_mode),
        .rst_pin_n(core_rst_n),
        .rst_n(rst_n),
        .synced_n(bank_rst_n)
    );

    // the host side has no use for the raw synchronizer outputs
    // verilator lint_off PINCONNECTEMPTY
    xpc_reset_sync u_fabric_reset (
        .clk(host_clk),
        .test_mode(test_mode),
        .rst_pin_n(fabric_rst_n),
        .rst_n(host_rst_n),
        .synced_n()
    );

    xpc_reset_sync u_core_reset_host (
        .clk(host_clk),
        .test_mode(test_mode),
        .rst_pin_n(core_rst_n),
        .rst_n(host_core_rst_n),
        .synced_n()
    );
    // verilator lint_on PINCONNECTEMPTY

    // Every region takes the core reset from a register of its own, so that
    // no reset net crosses the die within a cycle. The regions leave reset one
    // cycle after the synchronizer, as the tiles do, and the port registers
    // take no reset, so the bundle that counts first is the one sampled at
    // the third edge.
    reg [7:0] tile_rst_n;
    reg [3:0] intake_rst_n;
    reg       clear_rst_n;
    reg       log_rst_n;
    reg       counter_rst_n;
    reg       event_rst_n;
    reg       bist_rst_n;
    reg       regs_rst_n;

    always @(posedge clk) begin
        tile_rst_n <= {8{rst_n}};
        intake_rst_n <= {4{rst_n}};
        clear_rst_n <= rst_n;
        log_rst_n <= rst_n;
        counter_rst_n <= rst_n;
        event_rst_n <= rst_n;
        bist_rst_n <= rst_n;
        regs_rst_n <= rst_n;
    end

    // port registers
    wire          bundle_valid;
    wire [6:0]    bundle_step;
    wire [3199:0] bundle_data;
    wire          bundle_cycle_start;
    wire [63:0]   alarm;

    xpc_port_regs u_ports (
        .clk(clk),
        .instr_valid(instr_valid),
        .instr_step(instr_step),
        .instr_data(instr_data),
        .alarm(alarm),
        .bundle_valid(bundle_valid),
        .bundle_step(bundle_step),
        .bundle_data(bundle_data),
        .bundle_cycle_start(bundle_cycle_start),
        .xalarm(xalarm)
    );

    // tile t, local lane j holds global lane 32 (t / 4) + 4 j + t % 4
    wire [3199:0] tile_data;
    wire [63:0]   tile_alarm;
    wire [127:0]  tile_result;
    wire [127:0]  result;

    genvar tile;
    genvar lane;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : tiles
            for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
                localparam GLOBAL = 32 * (tile / 4) + 4 * lane + tile % 4;
                assign tile_data[400 * tile + 50 * lane +: 50] = bundle_data[50 * GLOBAL +: 50];
                assign alarm[GLOBAL] = tile_alarm[8 * tile + lane];
                assign result[2 * GLOBAL +: 2] = tile_result[16 * tile + 2 * lane +: 2];
            end
        end
    endgenerate

    // broadcast spine
    wire [127:0] bcast_south_west;
    wire [127:0] bcast_south_east;
    wire [127:0] bcast_spine_a_west;
    wire [127:0] bcast_spine_a_east;
    wire [127:0] bcast_spine_b_west;
    wire [127:0] bcast_spine_b_east;

    xpc_bcast_spine u_spine (
        .clk(clk),
        .result(result),
        .south_west(bcast_south_west),
        .south_east(bcast_south_east),
        .spine_a_west(bcast_spine_a_west),
        .spine_a_east(bcast_spine_a_east),
        .spine_b_west(bcast_spine_b_west),
        .spine_b_east(bcast_spine_b_east)
    );

    // tiles
    wire [7:0]  event_first;
    wire [47:0] event_beat;
    wire [31:0] tile_dropped;
    wire        rearm;

    // the chains are stitched on the layout database
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] tile_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    xpc_tile u_tile0 (
        .clk(group_clk[0]),
        .rst_n(tile_rst_n[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(tile_scan_out[3:0]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[399:0]),
        .in_bcast(bcast_south_west),
        .in_rearm(rearm),
        .out_result(tile_result[15:0]),
        .out_xalarm(tile_alarm[7:0]),
        .out_ev_first(event_first[0]),
        .out_ev_beat(event_beat[5:0]),
        .out_drop(tile_dropped[3:0])
    );

    xpc_tile u_tile1 (
        .clk(group_clk[1]),
        .rst_n(tile_rst_n[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(tile_scan_out[7:4]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[799:400]),
        .in_bcast(bcast_spine_a_west),
        .in_rearm(rearm),
        .out_result(tile_result[31:16]),
        .out_xalarm(tile_alarm[15:8]),
        .out_ev_first(event_first[1]),
        .out_ev_beat(event_beat[11:6]),
        .out_drop(tile_dropped[7:4])
    );

    xpc_tile u_tile2 (
        .clk(group_clk[2]),
        .rst_n(tile_rst_n[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(tile_scan_out[11:8]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[1199:800]),
        .in_bcast(bcast_spine_b_west),
        .in_rearm(rearm),
        .out_result(tile_result[47:32]),
        .out_xalarm(tile_alarm[23:16]),
        .out_ev_first(event_first[2]),
        .out_ev_beat(event_beat[17:12]),
        .out_drop(tile_dropped[11:8])
    );

    xpc_tile u_tile3 (
        .clk(group_clk[3]),
        .rst_n(tile_rst_n[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(tile_scan_out[15:12]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[1599:1200]),
        .in_bcast(bcast_spine_b_west),
        .in_rearm(rearm),
        .out_result(tile_result[63:48]),
        .out_xalarm(tile_alarm[31:24]),
        .out_ev_first(event_first[3]),
        .out_ev_beat(event_beat[23:18]),
        .out_drop(tile_dropped[15:12])
    );

    xpc_tile u_tile4 (
        .clk(group_clk[0]),
        .rst_n(tile_rst_n[4]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(tile_scan_out[19:16]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[1999:1600]),
        .in_bcast(bcast_south_east),
        .in_rearm(rearm),
        .out_result(tile_result[79:64]),
        .out_xalarm(tile_alarm[39:32]),
        .out_ev_first(event_first[4]),
        .out_ev_beat(event_beat[29:24]),
        .out_drop(tile_dropped[19:16])
    );

    xpc_tile u_tile5 (
        .clk(group_clk[1]),
        .rst_n(tile_rst_n[5]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(tile_scan_out[23:20]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[2399:2000]),
        .in_bcast(bcast_spine_a_east),
        .in_rearm(rearm),
        .out_result(tile_result[95:80]),
        .out_xalarm(tile_alarm[47:40]),
        .out_ev_first(event_first[5]),
        .out_ev_beat(event_beat[35:30]),
        .out_drop(tile_dropped[23:20])
    );

    xpc_tile u_tile6 (
        .clk(group_clk[2]),
        .rst_n(tile_rst_n[6]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[27:24]),
        .scan_out(tile_scan_out[27:24]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[2799:2400]),
        .in_bcast(bcast_spine_b_east),
        .in_rearm(rearm),
        .out_result(tile_result[111:96]),
        .out_xalarm(tile_alarm[55:48]),
        .out_ev_first(event_first[6]),
        .out_ev_beat(event_beat[41:36]),
        .out_drop(tile_dropped[27:24])
    );

    xpc_tile u_tile7 (
        .clk(group_clk[3]),
        .rst_n(tile_rst_n[7]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:28]),
        .scan_out(tile_scan_out[31:28]),
        .in_valid(bundle_valid),
        .in_step(bundle_step),
        .in_data(tile_data[3199:2800]),
        .in_bcast(bcast_spine_b_east),
        .in_rearm(rearm),
        .out_result(tile_result[127:112]),
        .out_xalarm(tile_alarm[63:56]),
        .out_ev_first(event_first[7]),
        .out_ev_beat(event_beat[47:42]),
        .out_drop(tile_dropped[31:28])
    );

    // clear, frame phase and BIST
    wire [3:0]  bank_phase;
    wire [3:0]  bank_clear_active;
    wire [3:0]  bank_clear_write;
    wire [10:0] clear_address;
    wire        clear_busy;
    wire        clear_staying;
    wire        clear_open;
    wire        snapshot;
    wire        log_reset_command;
    wire        clear_command;
    wire        bist_active;
    wire [3:0]  bist_bank_active;
    wire [3:0]  bist_intake_active;
    wire        bist_we;
    wire [10:0] bist_address;
    wire        bist_data;
    wire [3:0]  bist_bank_data;
    wire        bist_log_select;
    wire [3:0]  bist_bank_compare;
    wire [3:0]  bist_bank_expect;
    wire        bist_compare_log;
    wire        bist_expect;
    wire        bist_start;
    wire        bist_end_next;
    wire        bist_busy;
    wire        bist_busy_next;
    wire        bist_done;
    wire [4:0]  bist_failed;

    xpc_ts_clear u_clear (
        .clk(clk),
        .rst_n(clear_rst_n),
        .released(bank_rst_n),
        .clear_command(clear_command),
        .bist_start(bist_start),
        .bist_end_next(bist_end_next),
        .bist_busy_next(bist_busy_next),
        .bank_phase(bank_phase),
        .bank_clear_active(bank_clear_active),
        .bank_clear_write(bank_clear_write),
        .clear_address(clear_address),
        .clear_busy(clear_busy),
        .clear_staying(clear_staying),
        .clear_open(clear_open),
        .rearm(rearm)
    );

    xpc_bist u_bist (
        .clk(clk),
        .rst_n(bist_rst_n),
        .start(bist_start),
        .active(bist_active),
        .bank_active(bist_bank_active),
        .intake_active(bist_intake_active),
        .write_enable(bist_we),
        .address(bist_address),
        .write_data(bist_data),
        .bank_write_data(bist_bank_data),
        .log_select(bist_log_select),
        .compare_log(bist_compare_log),
        .expect_one(bist_expect),
        .bank_compare(bist_bank_compare),
        .bank_expect(bist_bank_expect),
        .last_op_next(bist_end_next),
        .busy(bist_busy),
        .busy_next(bist_busy_next),
        .done(bist_done)
    );

    // event intake, bank b serving tiles 2b and 2b + 1
    wire [31:0]  emulated_cycle;
    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [43:0]  bank_address;
    wire [155:0] bank_write_data;
    wire [3:0]   bank_write_candidate;
    wire [43:0]  bank_write_address;
    wire [155:0] bank_read_data;
    wire [3:0]   taken;
    wire [15:0]  bank_dropped;
    wire [3:0]   log_valid;
    wire [207:0] log_record;
    wire [3:0]   ts_request_set;
    wire         request_abandon;
    wire [10:0]  ts_address;
    wire [3:0]   ts_done;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : intake
            xpc_event_intake #(
                .BANK(bank)
            ) u_intake (
                .clk(clk),
                .rst_n(intake_rst_n[bank]),
                .beat_first(event_first[2 * bank +: 2]),
                .beat_data(event_beat[12 * bank +: 12]),
                .phase(bank_phase[bank]),
                .clear_active(bank_clear_active[bank]),
                .clear_write(bank_clear_write[bank]),
                .bist_active(bist_intake_active[bank]),
                .bist_start(bist_start),
                .clear_address(clear_address),
                .bundle_cycle_start(bundle_cycle_start),
                .host_request_set(ts_request_set[bank]),
                .host_abandon(request_abandon),
                .host_address(ts_address),
                .host_done(ts_done[bank]),
                .ram_ce(bank_ce[bank]),
                .ram_we(bank_we[bank]),
                .ram_address(bank_address[11 * bank +: 11]),
                .ram_write_data(bank_write_data[39 * bank +: 39]),
                .ram_write_candidate(bank_write_candidate[bank]),
                .ram_write_address(bank_write_address[11 * bank +: 11]),
                .slot_valid(bank_read_data[39 * bank + 38]),
                .taken(taken[bank]),
                .dropped(bank_dropped[4 * bank +: 4]),
                .log_valid(log_valid[bank]),
                .log_record(log_record[52 * bank +: 52])
            );
        end
    endgenerate

    xpc_sram_bank u_bank0 (
        .clk(clk),
        .rst_n(intake_rst_n[0]),
        .test_mode(test_mode),
        .ce(bank_ce[0]),
        .we(bank_we[0]),
        .address(bank_address[10:0]),
        .write_data(bank_write_data[38:0]),
        .write_candidate(bank_write_candidate[0]),
        .write_address(bank_write_address[10:0]),
        .read_data(bank_read_data[38:0]),
        .bist_active(bist_bank_active[0]),
        .bist_start(bist_start),
        .bist_we(bist_we),
        .bist_address(bist_address),
        .bist_data(bist_bank_data[0]),
        .bist_compare(bist_bank_compare[0]),
        .bist_expect(bist_bank_expect[0]),
        .bist_failed(bist_failed[0])
    );

    xpc_sram_bank u_bank1 (
        .clk(clk),
        .rst_n(intake_rst_n[1]),
        .test_mode(test_mode),
        .ce(bank_ce[1]),
        .we(bank_we[1]),
        .address(bank_address[21:11]),
        .write_data(bank_write_data[77:39]),
        .write_candidate(bank_write_candidate[1]),
        .write_address(bank_write_address[21:11]),
        .read_data(bank_read_data[77:39]),
        .bist_active(bist_bank_active[1]),
        .bist_start(bist_start),
        .bist_we(bist_we),
        .bist_address(bist_address),
        .bist_data(bist_bank_data[1]),
        .bist_compare(bist_bank_compare[1]),
        .bist_expect(bist_bank_expect[1]),
        .bist_failed(bist_failed[1])
    );

    xpc_sram_bank u_bank2 (
        .clk(clk),
        .rst_n(intake_rst_n[2]),
        .test_mode(test_mode),
        .ce(bank_ce[2]),
        .we(bank_we[2]),
        .address(bank_address[32:22]),
        .write_data(bank_write_data[116:78]),
        .write_candidate(bank_write_candidate[2]),
        .write_address(bank_write_address[32:22]),
        .read_data(bank_read_data[116:78]),
        .bist_active(bist_bank_active[2]),
        .bist_start(bist_start),
        .bist_we(bist_we),
        .bist_address(bist_address),
        .bist_data(bist_bank_data[2]),
        .bist_compare(bist_bank_compare[2]),
        .bist_expect(bist_bank_expect[2]),
        .bist_failed(bist_failed[2])
    );

    xpc_sram_bank u_bank3 (
        .clk(clk),
        .rst_n(intake_rst_n[3]),
        .test_mode(test_mode),
        .ce(bank_ce[3]),
        .we(bank_we[3]),
        .address(bank_address[43:33]),
        .write_data(bank_write_data[155:117]),
        .write_candidate(bank_write_candidate[3]),
        .write_address(bank_write_address[43:33]),
        .read_data(bank_read_data[155:117]),
        .bist_active(bist_bank_active[3]),
        .bist_start(bist_start),
        .bist_we(bist_we),
        .bist_address(bist_address),
        .bist_data(bist_bank_data[3]),
        .bist_compare(bist_bank_compare[3]),
        .bist_expect(bist_bank_expect[3]),
        .bist_failed(bist_failed[3])
    );

    // assertion log
    wire        log_reset = log_reset_command | bist_start;
    wire        log_request;
    wire [7:0]  log_address;
    wire        log_done;
    wire [8:0]  log_count;
    wire [2:0]  overflow;
    wire        log_ce;
    wire        log_we;
    wire [7:0]  log_ram_address;
    wire [51:0] log_write_data;
    wire [51:0] log_host_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] log_read_data;
    // verilator lint_on UNUSEDSIGNAL

    xpc_log_queue u_log_queue (
        .clk(clk),
        .rst_n(log_rst_n),
        .log_reset(log_reset),
        .offer_valid(log_valid),
        .offer_record(log_record),
        .host_request(log_request),
        .host_address(log_address),
        .host_done(log_done),
        .host_data(log_host_data),
        .log_count(log_count),
        .overflow(overflow),
        .ram_ce(log_ce),
        .ram_we(log_we),
        .ram_address(log_ram_address),
        .ram_write_data(log_write_data),
        .ram_read_data(log_read_data[51:0])
    );

    xpc_sram_log u_log (
        .clk(clk),
        .rst_n(log_rst_n),
        .test_mode(test_mode),
        .ce(log_ce),
        .we(log_we),
        .address(log_ram_address),
        .write_data(log_write_data),
        .read_data(log_read_data),
        .bist_active(bist_active),
        .bist_start(bist_start),
        .bist_ce(bist_log_select),
        .bist_we(bist_we),
        .bist_address(bist_address[7:0]),
        .bist_data(bist_data),
        .bist_compare(bist_compare_log),
        .bist_expect(bist_expect),
        .bist_failed(bist_failed[4])
    );

    // counters
    wire [31:0] snap_cycles;
    wire [31:0] snap_evals;
    wire [31:0] snap_taken;
    wire [31:0] snap_dropped;
    wire [31:0] snap_overflow;

    xpc_counters u_counters (
        .clk(clk),
        .rst_n(counter_rst_n),
        .event_rst_n(event_rst_n),
        .bundle_valid(bundle_valid),
        .bundle_cycle_start(bundle_cycle_start),
        .taken(taken),
        .tile_dropped(tile_dropped),
        .bank_dropped(bank_dropped),
        .overflow(overflow),
        .snapshot(snapshot),
        .emulated_cycle(emulated_cycle),
        .snap_cycles(snap_cycles),
        .snap_evals(snap_evals),
        .snap_taken(snap_taken),
        .snap_dropped(snap_dropped),
        .snap_overflow(snap_overflow)
    );

    // host interface
    wire        slave_hreadyout;
    wire        slave_hresp;
    wire        slave_data_phase;
    wire        host_request;
    wire [14:0] host_address;
    wire        host_ts_region;
    wire        host_log_region;
    wire [7:0]  host_register_select;
    wire        host_write;
    wire [3:0]  host_write_data;
    wire        core_acknowledge;
    wire [31:0] core_read_data;
    wire        core_read_error;

    xpc_ahb_slave u_ahb (
        .clk(host_clk),
        .rst_n(host_rst_n),
        .core_rst_n(host_core_rst_n),
        .hsel(ahb_hsel),
        .haddr(ahb_haddr),
        .htrans(ahb_htrans),
        .hwrite(ahb_hwrite),
        .hsize(ahb_hsize),
        .hwdata(ahb_hwdata),
        .hready(ahb_hready),
        .hreadyout(slave_hreadyout),
        .hresp(slave_hresp),
        .hrdata(ahb_hrdata),
        .data_phase(slave_data_phase),
        .request(host_request),
        .address(host_address),
        .ts_region(host_ts_region),
        .log_region(host_log_region),
        .register_select(host_register_select),
        .write(host_write),
        .write_data(host_write_data),
        .acknowledge_async(core_acknowledge),
        .read_data_async(core_read_data),
        .read_error_async(core_read_error)
    );

    xpc_ahb_responder u_responder (
        .clk(host_clk),
        .rst_n(host_rst_n),
        .hsel(ahb_hsel),
        .htrans(ahb_htrans),
        .hready(ahb_hready),
        .slave_data_phase(slave_data_phase),
        .slave_hreadyout(slave_hreadyout),
        .slave_hresp(slave_hresp),
        .hreadyout(ahb_hreadyout),
        .hresp(ahb_hresp)
    );

    xpc_host_regs u_host (
        .clk(clk),
        .rst_n(regs_rst_n),
        .request_async(host_request),
        .address_async(host_address),
        .ts_region_async(host_ts_region),
        .log_region_async(host_log_region),
        .register_select_async(host_register_select),
        .write_async(host_write),
        .write_data_async(host_write_data),
        .acknowledge(core_acknowledge),
        .read_data(core_read_data),
        .read_error(core_read_error),
        .snapshot(snapshot),
        .log_reset(log_reset_command),
        .bist_start(bist_start),
        .clear_command(clear_command),
        .clear_busy(clear_busy),
        .clear_staying(clear_staying),
        .clear_open(clear_open),
        .bist_active(bist_active),
        .bist_busy(bist_busy),
        .bist_done(bist_done),
        .bist_failed(bist_failed),
        .log_count(log_count),
        .emulated_cycle(emulated_cycle),
        .snap_cycles(snap_cycles),
        .snap_evals(snap_evals),
        .snap_taken(snap_taken),
        .snap_dropped(snap_dropped),
        .snap_overflow(snap_overflow),
        .ts_request_set(ts_request_set),
        .request_abandon(request_abandon),
        .ts_address(ts_address),
        .ts_done(ts_done),
        .ts_data(bank_read_data),
        .log_request(log_request),
        .log_address(log_address),
        .log_done(log_done),
        .log_data(log_host_data)
    );

    assign scan_out = 32'd0;

endmodule
