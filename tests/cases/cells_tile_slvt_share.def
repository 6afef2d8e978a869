VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - r_0 SDFHx1_ASAP7_75t_R + PLACED ( 486 540 ) N ;
    - r_1 SDFHx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - r_2 SDFHx1_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - r_3 SDFHx1_ASAP7_75t_R + PLACED ( 4536 540 ) N ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 5886 540 ) N ;
    - _11_ NAND2x1_ASAP7_75t_R + PLACED ( 6210 540 ) N ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 6534 540 ) N ;
    - _20_ INVx1_ASAP7_75t_SL + PLACED ( 6858 540 ) N ;
    - _21_ INVx1_ASAP7_75t_SL + PLACED ( 7020 540 ) N ;
    - _30_ NAND2x1_ASAP7_75t_SL + PLACED ( 7182 540 ) N ;
END COMPONENTS
END DESIGN
