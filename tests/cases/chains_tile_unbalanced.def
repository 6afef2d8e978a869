VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 41 ;
    - r_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - r_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - r_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - r_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - r_0_4 SDFHx1_ASAP7_75t_R + PLACED ( 5670 540 ) N ;
    - r_0_5 SDFHx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - r_0_6 SDFHx1_ASAP7_75t_R + PLACED ( 8370 540 ) N ;
    - r_0_7 SDFHx1_ASAP7_75t_R + PLACED ( 9720 540 ) N ;
    - r_0_8 SDFHx1_ASAP7_75t_R + PLACED ( 11070 540 ) N ;
    - r_0_9 SDFHx1_ASAP7_75t_R + PLACED ( 12420 540 ) N ;
    - r_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 13770 540 ) N ;
    - r_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 15120 540 ) N ;
    - r_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 16470 540 ) N ;
    - r_1_3 SDFHx1_ASAP7_75t_R + PLACED ( 17820 540 ) N ;
    - r_1_4 SDFHx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - r_1_5 SDFHx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - r_1_6 SDFHx1_ASAP7_75t_R + PLACED ( 2970 810 ) N ;
    - r_1_7 SDFHx1_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - r_1_8 SDFHx1_ASAP7_75t_R + PLACED ( 5670 810 ) N ;
    - r_1_9 SDFHx1_ASAP7_75t_R + PLACED ( 7020 810 ) N ;
    - r_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 8370 810 ) N ;
    - r_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 810 ) N ;
    - r_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 11070 810 ) N ;
    - r_2_3 SDFHx1_ASAP7_75t_R + PLACED ( 12420 810 ) N ;
    - r_2_4 SDFHx1_ASAP7_75t_R + PLACED ( 13770 810 ) N ;
    - r_2_5 SDFHx1_ASAP7_75t_R + PLACED ( 15120 810 ) N ;
    - r_2_6 SDFHx1_ASAP7_75t_R + PLACED ( 16470 810 ) N ;
    - r_2_7 SDFHx1_ASAP7_75t_R + PLACED ( 17820 810 ) N ;
    - r_2_8 SDFHx1_ASAP7_75t_R + PLACED ( 270 1080 ) N ;
    - r_2_9 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - r_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 2970 1080 ) N ;
    - r_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - r_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 5670 1080 ) N ;
    - r_3_3 SDFHx1_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
    - r_3_4 SDFHx1_ASAP7_75t_R + PLACED ( 8370 1080 ) N ;
    - r_3_5 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - r_3_6 SDFHx1_ASAP7_75t_R + PLACED ( 11070 1080 ) N ;
    - r_3_7 SDFHx1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - r_3_8 SDFHx1_ASAP7_75t_R + PLACED ( 13770 1080 ) N ;
    - r_3_9 SDFHx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - r_3_10 SDFHx1_ASAP7_75t_R + PLACED ( 16470 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 46 ;
    - scan_in[0] ( PIN scan_in[0] ) ( r_0_0 SI ) + USE SIGNAL ;
    - q_0_0 ( r_0_0 QN ) ( r_0_1 SI ) + USE SIGNAL ;
    - q_0_1 ( r_0_1 QN ) ( r_0_2 SI ) + USE SIGNAL ;
    - q_0_2 ( r_0_2 QN ) ( r_0_3 SI ) + USE SIGNAL ;
    - q_0_3 ( r_0_3 QN ) ( r_0_4 SI ) + USE SIGNAL ;
    - q_0_4 ( r_0_4 QN ) ( r_0_5 SI ) + USE SIGNAL ;
    - q_0_5 ( r_0_5 QN ) ( r_0_6 SI ) + USE SIGNAL ;
    - q_0_6 ( r_0_6 QN ) ( r_0_7 SI ) + USE SIGNAL ;
    - q_0_7 ( r_0_7 QN ) ( r_0_8 SI ) + USE SIGNAL ;
    - q_0_8 ( r_0_8 QN ) ( r_0_9 SI ) + USE SIGNAL ;
    - scan_out[0] ( r_0_9 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( r_1_0 SI ) + USE SIGNAL ;
    - q_1_0 ( r_1_0 QN ) ( r_1_1 SI ) + USE SIGNAL ;
    - q_1_1 ( r_1_1 QN ) ( r_1_2 SI ) + USE SIGNAL ;
    - q_1_2 ( r_1_2 QN ) ( r_1_3 SI ) + USE SIGNAL ;
    - q_1_3 ( r_1_3 QN ) ( r_1_4 SI ) + USE SIGNAL ;
    - q_1_4 ( r_1_4 QN ) ( r_1_5 SI ) + USE SIGNAL ;
    - q_1_5 ( r_1_5 QN ) ( r_1_6 SI ) + USE SIGNAL ;
    - q_1_6 ( r_1_6 QN ) ( r_1_7 SI ) + USE SIGNAL ;
    - q_1_7 ( r_1_7 QN ) ( r_1_8 SI ) + USE SIGNAL ;
    - q_1_8 ( r_1_8 QN ) ( r_1_9 SI ) + USE SIGNAL ;
    - scan_out[1] ( r_1_9 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( r_2_0 SI ) + USE SIGNAL ;
    - q_2_0 ( r_2_0 QN ) ( r_2_1 SI ) + USE SIGNAL ;
    - q_2_1 ( r_2_1 QN ) ( r_2_2 SI ) + USE SIGNAL ;
    - q_2_2 ( r_2_2 QN ) ( r_2_3 SI ) + USE SIGNAL ;
    - q_2_3 ( r_2_3 QN ) ( r_2_4 SI ) + USE SIGNAL ;
    - q_2_4 ( r_2_4 QN ) ( r_2_5 SI ) + USE SIGNAL ;
    - q_2_5 ( r_2_5 QN ) ( r_2_6 SI ) + USE SIGNAL ;
    - q_2_6 ( r_2_6 QN ) ( r_2_7 SI ) + USE SIGNAL ;
    - q_2_7 ( r_2_7 QN ) ( r_2_8 SI ) + USE SIGNAL ;
    - q_2_8 ( r_2_8 QN ) ( r_2_9 SI ) + USE SIGNAL ;
    - scan_out[2] ( r_2_9 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( r_3_0 SI ) + USE SIGNAL ;
    - q_3_0 ( r_3_0 QN ) ( r_3_1 SI ) + USE SIGNAL ;
    - q_3_1 ( r_3_1 QN ) ( r_3_2 SI ) + USE SIGNAL ;
    - q_3_2 ( r_3_2 QN ) ( r_3_3 SI ) + USE SIGNAL ;
    - q_3_3 ( r_3_3 QN ) ( r_3_4 SI ) + USE SIGNAL ;
    - q_3_4 ( r_3_4 QN ) ( r_3_5 SI ) + USE SIGNAL ;
    - q_3_5 ( r_3_5 QN ) ( r_3_6 SI ) + USE SIGNAL ;
    - q_3_6 ( r_3_6 QN ) ( r_3_7 SI ) + USE SIGNAL ;
    - q_3_7 ( r_3_7 QN ) ( r_3_8 SI ) + USE SIGNAL ;
    - q_3_8 ( r_3_8 QN ) ( r_3_9 SI ) + USE SIGNAL ;
    - q_3_9 ( r_3_9 QN ) ( r_3_10 SI ) + USE SIGNAL ;
    - scan_out[3] ( r_3_10 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r_0_0 SE ) ( r_0_1 SE ) ( r_0_2 SE ) ( r_0_3 SE ) ( r_0_4 SE ) ( r_0_5 SE ) ( r_0_6 SE ) ( r_0_7 SE ) ( r_0_8 SE ) ( r_0_9 SE ) ( r_1_0 SE ) ( r_1_1 SE ) ( r_1_2 SE ) ( r_1_3 SE ) ( r_1_4 SE ) ( r_1_5 SE ) ( r_1_6 SE ) ( r_1_7 SE ) ( r_1_8 SE ) ( r_1_9 SE ) ( r_2_0 SE ) ( r_2_1 SE ) ( r_2_2 SE ) ( r_2_3 SE ) ( r_2_4 SE ) ( r_2_5 SE ) ( r_2_6 SE ) ( r_2_7 SE ) ( r_2_8 SE ) ( r_2_9 SE ) ( r_3_0 SE ) ( r_3_1 SE ) ( r_3_2 SE ) ( r_3_3 SE ) ( r_3_4 SE ) ( r_3_5 SE ) ( r_3_6 SE ) ( r_3_7 SE ) ( r_3_8 SE ) ( r_3_9 SE ) ( r_3_10 SE ) + USE SIGNAL ;
END NETS
END DESIGN
