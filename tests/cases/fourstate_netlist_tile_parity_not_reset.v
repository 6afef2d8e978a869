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
 wire hit;
 wire parity_next;
 wire parity_n;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 AND2x2_ASAP7_75t_R u_hit (.A(in_valid),
    .B(in_data[48]),
    .Y(hit));
 XNOR2x2_ASAP7_75t_R u_parity_next (.A(parity_n),
    .B(hit),
    .Y(parity_next));
 DFFHQNx1_ASAP7_75t_R r_parity (.CLK(clk),
    .D(parity_next),
    .QN(parity_n));

 assign scan_out = {4{low}};
 assign out_ev_first = low;
 assign out_drop = {4{low}};
 assign out_ev_beat = {6{low}};
 assign out_result = {16{low}};
 assign out_xalarm = {{7{low}}, parity_n};
endmodule
