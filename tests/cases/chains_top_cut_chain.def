VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 381200 190600 ) ;
COMPONENTS 41 ;
    - u_tile0 xpc_tile + FIXED ( 30000 10000 ) N ;
    - u_tile1 xpc_tile + FIXED ( 30000 55000 ) N ;
    - u_tile2 xpc_tile + FIXED ( 30000 100000 ) N ;
    - u_tile3 xpc_tile + FIXED ( 30000 145000 ) N ;
    - u_tile4 xpc_tile + FIXED ( 160000 10000 ) N ;
    - u_tile5 xpc_tile + FIXED ( 160000 55000 ) N ;
    - u_tile6 xpc_tile + FIXED ( 160000 100000 ) N ;
    - u_tile7 xpc_tile + FIXED ( 160000 145000 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_chain_end\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 1350 ) N ;
    - u_chain_end\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 21350 1350 ) N ;
    - u_chain_end\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 22700 1350 ) N ;
    - u_chain_end\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 24050 1350 ) N ;
    - u_chain_end\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 25400 1350 ) N ;
    - u_chain_end\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 26750 1350 ) N ;
    - u_chain_end\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 28100 1350 ) N ;
    - u_chain_end\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 29450 1350 ) N ;
    - u_chain_end\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 1620 ) N ;
    - u_chain_end\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 21350 1620 ) N ;
    - u_chain_end\[10\] SDFHx1_ASAP7_75t_R + PLACED ( 22700 1620 ) N ;
    - u_chain_end\[11\] SDFHx1_ASAP7_75t_R + PLACED ( 24050 1620 ) N ;
    - u_chain_end\[12\] SDFHx1_ASAP7_75t_R + PLACED ( 25400 1620 ) N ;
    - u_chain_end\[13\] SDFHx1_ASAP7_75t_R + PLACED ( 26750 1620 ) N ;
    - u_chain_end\[14\] SDFHx1_ASAP7_75t_R + PLACED ( 28100 1620 ) N ;
    - u_chain_end\[15\] SDFHx1_ASAP7_75t_R + PLACED ( 29450 1620 ) N ;
    - u_chain_end\[16\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 1890 ) N ;
    - u_chain_end\[17\] SDFHx1_ASAP7_75t_R + PLACED ( 21350 1890 ) N ;
    - u_chain_end\[18\] SDFHx1_ASAP7_75t_R + PLACED ( 22700 1890 ) N ;
    - u_chain_end\[19\] SDFHx1_ASAP7_75t_R + PLACED ( 24050 1890 ) N ;
    - u_chain_end\[20\] SDFHx1_ASAP7_75t_R + PLACED ( 25400 1890 ) N ;
    - u_chain_end\[21\] SDFHx1_ASAP7_75t_R + PLACED ( 26750 1890 ) N ;
    - u_chain_end\[22\] SDFHx1_ASAP7_75t_R + PLACED ( 28100 1890 ) N ;
    - u_chain_end\[23\] SDFHx1_ASAP7_75t_R + PLACED ( 29450 1890 ) N ;
    - u_chain_end\[24\] SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - u_chain_end\[25\] SDFHx1_ASAP7_75t_R + PLACED ( 21350 2160 ) N ;
    - u_chain_end\[26\] SDFHx1_ASAP7_75t_R + PLACED ( 22700 2160 ) N ;
    - u_chain_end\[27\] SDFHx1_ASAP7_75t_R + PLACED ( 24050 2160 ) N ;
    - u_chain_end\[28\] SDFHx1_ASAP7_75t_R + PLACED ( 25400 2160 ) N ;
    - u_chain_end\[29\] SDFHx1_ASAP7_75t_R + PLACED ( 26750 2160 ) N ;
    - u_chain_end\[30\] SDFHx1_ASAP7_75t_R + PLACED ( 28100 2160 ) N ;
    - u_chain_end\[31\] SDFHx1_ASAP7_75t_R + PLACED ( 29450 2160 ) N ;
END COMPONENTS
PINS 64 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 97 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile0 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_0 ( u_tile0 scan_out[0] ) ( u_chain_end\[0\] SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain_end\[0\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile0 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_1 ( u_tile0 scan_out[1] ) ( u_chain_end\[1\] SI ) + USE SIGNAL ;
    - scan_out[1] ( u_chain_end\[1\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tile0 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_2 ( u_tile0 scan_out[2] ) ( u_chain_end\[2\] SI ) + USE SIGNAL ;
    - scan_out[2] ( u_chain_end\[2\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tile0 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_3 ( u_tile0 scan_out[3] ) ( u_chain_end\[3\] SI ) + USE SIGNAL ;
    - scan_out[3] ( u_chain_end\[3\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_tile1 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_4 ( u_tile1 scan_out[0] ) ( u_chain_end\[4\] SI ) + USE SIGNAL ;
    - scan_out[4] ( u_chain_end\[4\] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_tile1 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_5 ( u_tile1 scan_out[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_chain_end\[5\] QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_tile1 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_6 ( u_tile1 scan_out[2] ) ( u_chain_end\[6\] SI ) + USE SIGNAL ;
    - scan_out[6] ( u_chain_end\[6\] QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_tile1 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_7 ( u_tile1 scan_out[3] ) ( u_chain_end\[7\] SI ) + USE SIGNAL ;
    - scan_out[7] ( u_chain_end\[7\] QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_tile2 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_8 ( u_tile2 scan_out[0] ) ( u_chain_end\[8\] SI ) + USE SIGNAL ;
    - scan_out[8] ( u_chain_end\[8\] QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_tile2 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_9 ( u_tile2 scan_out[1] ) ( u_chain_end\[9\] SI ) + USE SIGNAL ;
    - scan_out[9] ( u_chain_end\[9\] QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_tile2 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_10 ( u_tile2 scan_out[2] ) ( u_chain_end\[10\] SI ) + USE SIGNAL ;
    - scan_out[10] ( u_chain_end\[10\] QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_tile2 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_11 ( u_tile2 scan_out[3] ) ( u_chain_end\[11\] SI ) + USE SIGNAL ;
    - scan_out[11] ( u_chain_end\[11\] QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_tile3 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_12 ( u_tile3 scan_out[0] ) ( u_chain_end\[12\] SI ) + USE SIGNAL ;
    - scan_out[12] ( u_chain_end\[12\] QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_tile3 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_13 ( u_tile3 scan_out[1] ) ( u_chain_end\[13\] SI ) + USE SIGNAL ;
    - scan_out[13] ( u_chain_end\[13\] QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_tile3 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_14 ( u_tile3 scan_out[2] ) ( u_chain_end\[14\] SI ) + USE SIGNAL ;
    - scan_out[14] ( u_chain_end\[14\] QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_tile3 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_15 ( u_tile3 scan_out[3] ) ( u_chain_end\[15\] SI ) + USE SIGNAL ;
    - scan_out[15] ( u_chain_end\[15\] QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_tile4 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_16 ( u_tile4 scan_out[0] ) ( u_chain_end\[16\] SI ) + USE SIGNAL ;
    - scan_out[16] ( u_chain_end\[16\] QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_tile4 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_17 ( u_tile4 scan_out[1] ) ( u_chain_end\[17\] SI ) + USE SIGNAL ;
    - scan_out[17] ( u_chain_end\[17\] QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_tile4 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_18 ( u_tile4 scan_out[2] ) ( u_chain_end\[18\] SI ) + USE SIGNAL ;
    - scan_out[18] ( u_chain_end\[18\] QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_tile4 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_19 ( u_tile4 scan_out[3] ) ( u_chain_end\[19\] SI ) + USE SIGNAL ;
    - scan_out[19] ( u_chain_end\[19\] QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( u_tile5 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_20 ( u_tile5 scan_out[0] ) ( u_chain_end\[20\] SI ) + USE SIGNAL ;
    - scan_out[20] ( u_chain_end\[20\] QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( u_tile5 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_21 ( u_tile5 scan_out[1] ) ( u_chain_end\[21\] SI ) + USE SIGNAL ;
    - scan_out[21] ( u_chain_end\[21\] QN ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( u_tile5 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_22 ( u_tile5 scan_out[2] ) ( u_chain_end\[22\] SI ) + USE SIGNAL ;
    - scan_out[22] ( u_chain_end\[22\] QN ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( u_tile5 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_23 ( u_tile5 scan_out[3] ) ( u_chain_end\[23\] SI ) + USE SIGNAL ;
    - scan_out[23] ( u_chain_end\[23\] QN ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( u_tile6 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_24 ( u_tile6 scan_out[0] ) ( u_chain_end\[24\] SI ) + USE SIGNAL ;
    - scan_out[24] ( u_chain_end\[24\] QN ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( u_tile6 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_25 ( u_tile6 scan_out[1] ) ( u_chain_end\[25\] SI ) + USE SIGNAL ;
    - scan_out[25] ( u_chain_end\[25\] QN ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( u_tile6 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_26 ( u_tile6 scan_out[2] ) ( u_chain_end\[26\] SI ) + USE SIGNAL ;
    - scan_out[26] ( u_chain_end\[26\] QN ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( u_tile6 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_27 ( u_tile6 scan_out[3] ) ( u_chain_end\[27\] SI ) + USE SIGNAL ;
    - scan_out[27] ( u_chain_end\[27\] QN ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( u_tile7 scan_in[0] ) + USE SIGNAL ;
    - tile_scan_out_28 ( u_tile7 scan_out[0] ) ( u_chain_end\[28\] SI ) + USE SIGNAL ;
    - scan_out[28] ( u_chain_end\[28\] QN ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( u_tile7 scan_in[1] ) + USE SIGNAL ;
    - tile_scan_out_29 ( u_tile7 scan_out[1] ) ( u_chain_end\[29\] SI ) + USE SIGNAL ;
    - scan_out[29] ( u_chain_end\[29\] QN ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( u_tile7 scan_in[2] ) + USE SIGNAL ;
    - tile_scan_out_30 ( u_tile7 scan_out[2] ) ( u_chain_end\[30\] SI ) + USE SIGNAL ;
    - scan_out[30] ( u_chain_end\[30\] QN ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( u_tile7 scan_in[3] ) + USE SIGNAL ;
    - tile_scan_out_31 ( u_tile7 scan_out[3] ) ( u_chain_end\[31\] SI ) + USE SIGNAL ;
    - scan_out[31] ( u_chain_end\[31\] QN ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - low ( tie L ) ( u_chain_end\[5\] SI ) + USE SIGNAL ;
END NETS
END DESIGN
