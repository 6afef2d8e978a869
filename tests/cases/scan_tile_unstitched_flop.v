module xpc_tile (clk,
    in_rearm,
    in_valid,
    out_ev_first,
    rst_n,
    scan_en,
    test_mode,
    in_bcast,
    in_data,
    in_step,
    out_drop,
    out_ev_beat,
    out_result,
    out_xalarm,
    scan_in,
    scan_out);
 input clk;
 input in_rearm;
 input in_valid;
 output out_ev_first;
 input rst_n;
 input scan_en;
 input test_mode;
 input [127:0] in_bcast;
 input [399:0] in_data;
 input [6:0] in_step;
 output [3:0] out_drop;
 output [5:0] out_ev_beat;
 output [15:0] out_result;
 output [7:0] out_xalarm;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;

 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_0_3;
 wire q_0_4;
 wire q_0_5;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_1_3;
 wire q_1_4;
 wire q_1_5;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_2_3;
 wire q_2_4;
 wire q_2_5;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;
 wire q_3_3;
 wire q_3_4;
 wire q_3_5;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R r_0_0 (.CLK(clk),
    .QN(q_0_0),
    .D(in_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R r_0_1 (.CLK(clk),
    .QN(q_0_1),
    .D(in_data[1]),
    .SE(scan_en),
    .SI(q_0_0));
 SDFHx1_ASAP7_75t_R r_0_2 (.CLK(clk),
    .QN(q_0_2),
    .D(in_data[2]),
    .SE(scan_en),
    .SI(q_0_1));
 SDFHx1_ASAP7_75t_R r_0_3 (.CLK(clk),
    .QN(q_0_3),
    .D(in_data[3]),
    .SE(scan_en),
    .SI(q_0_2));
 SDFHx1_ASAP7_75t_R r_0_4 (.CLK(clk),
    .QN(q_0_4),
    .D(in_data[4]),
    .SE(scan_en),
    .SI(q_0_3));
 SDFHx1_ASAP7_75t_R r_0_5 (.CLK(clk),
    .QN(q_0_5),
    .D(in_data[5]),
    .SE(scan_en),
    .SI(q_0_4));
 SDFHx1_ASAP7_75t_R r_1_0 (.CLK(clk),
    .QN(q_1_0),
    .D(in_data[6]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R r_1_1 (.CLK(clk),
    .QN(q_1_1),
    .D(in_data[7]),
    .SE(scan_en),
    .SI(q_1_0));
 SDFHx1_ASAP7_75t_R r_1_2 (.CLK(clk),
    .QN(q_1_2),
    .D(in_data[8]),
    .SE(scan_en),
    .SI(q_1_1));
 SDFHx1_ASAP7_75t_R r_1_3 (.CLK(clk),
    .QN(q_1_3),
    .D(in_data[9]),
    .SE(scan_en),
    .SI(q_1_2));
 SDFHx1_ASAP7_75t_R r_1_4 (.CLK(clk),
    .QN(q_1_4),
    .D(in_data[10]),
    .SE(scan_en),
    .SI(q_1_3));
 SDFHx1_ASAP7_75t_R r_1_5 (.CLK(clk),
    .QN(q_1_5),
    .D(in_data[11]),
    .SE(scan_en),
    .SI(q_1_4));
 SDFHx1_ASAP7_75t_R r_2_0 (.CLK(clk),
    .QN(q_2_0),
    .D(in_data[12]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R r_2_1 (.CLK(clk),
    .QN(q_2_1),
    .D(in_data[13]),
    .SE(scan_en),
    .SI(q_2_0));
 SDFHx1_ASAP7_75t_R r_2_2 (.CLK(clk),
    .QN(q_2_2),
    .D(in_data[14]),
    .SE(scan_en),
    .SI(q_2_1));
 SDFHx1_ASAP7_75t_R r_2_3 (.CLK(clk),
    .QN(q_2_3),
    .D(in_data[15]),
    .SE(scan_en),
    .SI(low));
 SDFHx1_ASAP7_75t_R r_2_4 (.CLK(clk),
    .QN(q_2_4),
    .D(in_data[16]),
    .SE(scan_en),
    .SI(q_2_3));
 SDFHx1_ASAP7_75t_R r_2_5 (.CLK(clk),
    .QN(q_2_5),
    .D(in_data[17]),
    .SE(scan_en),
    .SI(q_2_4));
 SDFHx1_ASAP7_75t_R r_3_0 (.CLK(clk),
    .QN(q_3_0),
    .D(in_data[18]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R r_3_1 (.CLK(clk),
    .QN(q_3_1),
    .D(in_data[19]),
    .SE(scan_en),
    .SI(q_3_0));
 SDFHx1_ASAP7_75t_R r_3_2 (.CLK(clk),
    .QN(q_3_2),
    .D(in_data[20]),
    .SE(scan_en),
    .SI(q_3_1));
 SDFHx1_ASAP7_75t_R r_3_3 (.CLK(clk),
    .QN(q_3_3),
    .D(in_data[21]),
    .SE(scan_en),
    .SI(q_3_2));
 SDFHx1_ASAP7_75t_R r_3_4 (.CLK(clk),
    .QN(q_3_4),
    .D(in_data[22]),
    .SE(scan_en),
    .SI(q_3_3));
 SDFHx1_ASAP7_75t_R r_3_5 (.CLK(clk),
    .QN(q_3_5),
    .D(in_data[23]),
    .SE(scan_en),
    .SI(q_3_4));

 assign scan_out[0] = q_0_5;
 assign scan_out[1] = q_1_5;
 assign scan_out[2] = q_2_5;
 assign scan_out[3] = q_3_5;
 assign out_ev_first = low;
 assign out_drop = {4{low}};
 assign out_ev_beat = {6{low}};
 assign out_result = {16{low}};
 assign out_xalarm = {8{low}};
endmodule
