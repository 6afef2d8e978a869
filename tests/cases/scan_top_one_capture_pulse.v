module xpc_top (core_clk,
    fabric_clk,
    scan_clk0,
    scan_clk1,
    scan_clk2,
    scan_clk3,
    core_rst_n,
    fabric_rst_n,
    instr_valid,
    instr_step,
    instr_data,
    xalarm,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hwdata,
    ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hrdata,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input fabric_clk;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
 input core_rst_n;
 input fabric_rst_n;
 input instr_valid;
 input [6:0] instr_step;
 input [3199:0] instr_data;
 output [63:0] xalarm;
 input ahb_hsel;
 input [16:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 output [31:0] ahb_hrdata;
 input test_mode;
 input scan_en;
 input [31:0] scan_in;
 output [31:0] scan_out;

 wire low;
 wire capture_request_n;
 wire stage1;
 wire stage1_n;
 wire capture_seen;
 wire capture_seen_n;
 wire pulse_delay1;
 wire pulse_delay1_n;
 wire pulse_delay2;
 wire core_enable;
 wire shift;
 wire func_off;
 wire [3:0] func_clk;
 wire [3:0] shift_clk;
 wire [3:0] group_clk;
 wire host_func_clk;
 wire host_shift_clk;
 wire [31:0] tile_scan_out;

 TIELOx1_ASAP7_75t_R tie (.L(low));

 assign capture_request_n = ~(test_mode & ~scan_en);
 DFFHQNx1_ASAP7_75t_R \u_capture.u_sync.stage1  (.CLK(core_clk),
    .D(capture_request_n),
    .QN(stage1));
 assign stage1_n = ~stage1;
 DFFHQNx1_ASAP7_75t_R \u_capture.u_sync.stage2  (.CLK(core_clk),
    .D(stage1_n),
    .QN(capture_seen));
 assign capture_seen_n = ~capture_seen;
 DFFHQNx1_ASAP7_75t_R \u_capture.pulse_delay1  (.CLK(core_clk),
    .D(capture_seen_n),
    .QN(pulse_delay1));
 assign pulse_delay1_n = ~pulse_delay1;
 DFFHQNx1_ASAP7_75t_R \u_capture.pulse_delay2  (.CLK(core_clk),
    .D(pulse_delay1_n),
    .QN(pulse_delay2));
 assign core_enable = ~test_mode | (capture_seen & ~pulse_delay1);
 assign shift = test_mode & scan_en;
 assign func_off = ~test_mode;

 ICGx1_ASAP7_75t_R \u_clock_group0.u_func_gate.u_icg  (.ENA(core_enable),
    .GCLK(func_clk[0]),
    .SE(low),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_R \u_clock_group0.u_scan_gate.u_icg  (.ENA(shift),
    .GCLK(shift_clk[0]),
    .SE(low),
    .CLK(scan_clk0));
 assign group_clk[0] = func_clk[0] | shift_clk[0];
 ICGx1_ASAP7_75t_R \u_clock_group1.u_func_gate.u_icg  (.ENA(core_enable),
    .GCLK(func_clk[1]),
    .SE(low),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_R \u_clock_group1.u_scan_gate.u_icg  (.ENA(shift),
    .GCLK(shift_clk[1]),
    .SE(low),
    .CLK(scan_clk1));
 assign group_clk[1] = func_clk[1] | shift_clk[1];
 ICGx1_ASAP7_75t_R \u_clock_group2.u_func_gate.u_icg  (.ENA(core_enable),
    .GCLK(func_clk[2]),
    .SE(low),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_R \u_clock_group2.u_scan_gate.u_icg  (.ENA(shift),
    .GCLK(shift_clk[2]),
    .SE(low),
    .CLK(scan_clk2));
 assign group_clk[2] = func_clk[2] | shift_clk[2];
 ICGx1_ASAP7_75t_R \u_clock_group3.u_func_gate.u_icg  (.ENA(core_enable),
    .GCLK(func_clk[3]),
    .SE(low),
    .CLK(core_clk));
 ICGx1_ASAP7_75t_R \u_clock_group3.u_scan_gate.u_icg  (.ENA(shift),
    .GCLK(shift_clk[3]),
    .SE(low),
    .CLK(scan_clk3));
 assign group_clk[3] = func_clk[3] | shift_clk[3];
 ICGx1_ASAP7_75t_R \u_clock_fabric.u_func_gate.u_icg  (.ENA(func_off),
    .GCLK(host_func_clk),
    .SE(low),
    .CLK(fabric_clk));
 ICGx1_ASAP7_75t_R \u_clock_fabric.u_scan_gate.u_icg  (.ENA(shift),
    .GCLK(host_shift_clk),
    .SE(low),
    .CLK(scan_clk0));

 xpc_tile u_tile0 (.clk(group_clk[0]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[3:0]),
    .test_mode(test_mode));
 xpc_tile u_tile1 (.clk(group_clk[1]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[7:4]),
    .test_mode(test_mode));
 xpc_tile u_tile2 (.clk(group_clk[2]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[11:8]),
    .test_mode(test_mode));
 xpc_tile u_tile3 (.clk(group_clk[3]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[15:12]),
    .test_mode(test_mode));
 xpc_tile u_tile4 (.clk(group_clk[0]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(tile_scan_out[19:16]),
    .test_mode(test_mode));
 xpc_tile u_tile5 (.clk(group_clk[1]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(tile_scan_out[23:20]),
    .test_mode(test_mode));
 xpc_tile u_tile6 (.clk(group_clk[2]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(tile_scan_out[27:24]),
    .test_mode(test_mode));
 xpc_tile u_tile7 (.clk(group_clk[3]),
    .in_bcast({128{low}}),
    .in_data({400{low}}),
    .in_rearm(low),
    .in_step({7{low}}),
    .in_valid(low),
    .out_drop(),
    .out_ev_beat(),
    .out_ev_first(),
    .out_result(),
    .out_xalarm(),
    .rst_n(low),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(tile_scan_out[31:28]),
    .test_mode(test_mode));

 SDFHx1_ASAP7_75t_R \u_chain_end[0]  (.CLK(group_clk[0]),
    .QN(scan_out[0]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain_end[1]  (.CLK(group_clk[0]),
    .QN(scan_out[1]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain_end[2]  (.CLK(group_clk[0]),
    .QN(scan_out[2]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain_end[3]  (.CLK(group_clk[0]),
    .QN(scan_out[3]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_chain_end[4]  (.CLK(group_clk[0]),
    .QN(scan_out[4]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_chain_end[5]  (.CLK(group_clk[0]),
    .QN(scan_out[5]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_chain_end[6]  (.CLK(group_clk[0]),
    .QN(scan_out[6]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_chain_end[7]  (.CLK(group_clk[0]),
    .QN(scan_out[7]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_chain_end[8]  (.CLK(group_clk[0]),
    .QN(scan_out[8]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_chain_end[9]  (.CLK(group_clk[0]),
    .QN(scan_out[9]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_chain_end[10]  (.CLK(group_clk[0]),
    .QN(scan_out[10]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_chain_end[11]  (.CLK(group_clk[0]),
    .QN(scan_out[11]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_chain_end[12]  (.CLK(group_clk[0]),
    .QN(scan_out[12]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_chain_end[13]  (.CLK(group_clk[0]),
    .QN(scan_out[13]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_chain_end[14]  (.CLK(group_clk[0]),
    .QN(scan_out[14]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_chain_end[15]  (.CLK(group_clk[0]),
    .QN(scan_out[15]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[15]));
 SDFHx1_ASAP7_75t_R \u_chain_end[16]  (.CLK(group_clk[0]),
    .QN(scan_out[16]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[16]));
 SDFHx1_ASAP7_75t_R \u_chain_end[17]  (.CLK(group_clk[0]),
    .QN(scan_out[17]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[17]));
 SDFHx1_ASAP7_75t_R \u_chain_end[18]  (.CLK(group_clk[0]),
    .QN(scan_out[18]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[18]));
 SDFHx1_ASAP7_75t_R \u_chain_end[19]  (.CLK(group_clk[0]),
    .QN(scan_out[19]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[19]));
 SDFHx1_ASAP7_75t_R \u_chain_end[20]  (.CLK(group_clk[0]),
    .QN(scan_out[20]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[20]));
 SDFHx1_ASAP7_75t_R \u_chain_end[21]  (.CLK(group_clk[0]),
    .QN(scan_out[21]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[21]));
 SDFHx1_ASAP7_75t_R \u_chain_end[22]  (.CLK(group_clk[0]),
    .QN(scan_out[22]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[22]));
 SDFHx1_ASAP7_75t_R \u_chain_end[23]  (.CLK(group_clk[0]),
    .QN(scan_out[23]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[23]));
 SDFHx1_ASAP7_75t_R \u_chain_end[24]  (.CLK(group_clk[0]),
    .QN(scan_out[24]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[24]));
 SDFHx1_ASAP7_75t_R \u_chain_end[25]  (.CLK(group_clk[0]),
    .QN(scan_out[25]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[25]));
 SDFHx1_ASAP7_75t_R \u_chain_end[26]  (.CLK(group_clk[0]),
    .QN(scan_out[26]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[26]));
 SDFHx1_ASAP7_75t_R \u_chain_end[27]  (.CLK(group_clk[0]),
    .QN(scan_out[27]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[27]));
 SDFHx1_ASAP7_75t_R \u_chain_end[28]  (.CLK(group_clk[0]),
    .QN(scan_out[28]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[28]));
 SDFHx1_ASAP7_75t_R \u_chain_end[29]  (.CLK(group_clk[0]),
    .QN(scan_out[29]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[29]));
 SDFHx1_ASAP7_75t_R \u_chain_end[30]  (.CLK(group_clk[0]),
    .QN(scan_out[30]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[30]));
 SDFHx1_ASAP7_75t_R \u_chain_end[31]  (.CLK(group_clk[0]),
    .QN(scan_out[31]),
    .D(low),
    .SE(scan_en),
    .SI(tile_scan_out[31]));

 assign xalarm = {64{low}};
 assign ahb_hreadyout = low;
 assign ahb_hresp = low;
 assign ahb_hrdata = {32{low}};
endmodule
