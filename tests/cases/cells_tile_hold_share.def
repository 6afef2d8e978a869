VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - r_0 SDFHx1_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - r_1 SDFHx1_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - r_2 SDFHx1_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
    - u_queue.hold\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4428 540 ) N ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 5778 540 ) N ;
    - _11_ NAND2x1_ASAP7_75t_R + PLACED ( 6102 540 ) N ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 6426 540 ) N ;
    - _13_ NAND2x1_ASAP7_75t_R + PLACED ( 6750 540 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + PLACED ( 7074 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7344 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 7614 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 7884 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 8154 540 ) N ;
END COMPONENTS
END DESIGN
