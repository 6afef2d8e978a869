VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 381200 190600 ) ;
COMPONENTS 33 ;
    - u_tile0 xpc_tile + FIXED ( 30000 10000 ) N ;
    - u_tile1 xpc_tile + FIXED ( 30000 55000 ) N ;
    - u_tile2 xpc_tile + FIXED ( 30000 100000 ) N ;
    - u_tile3 xpc_tile + FIXED ( 30000 145000 ) N ;
    - u_tile4 xpc_tile + FIXED ( 160000 10000 ) N ;
    - u_tile5 xpc_tile + FIXED ( 160000 55000 ) N ;
    - u_tile6 xpc_tile + FIXED ( 160000 100000 ) N ;
    - u_tile7 xpc_tile + FIXED ( 160000 145000 ) N ;
    - u_bank0 fakeram7_2048x39 + FIXED ( 1000 12000 ) N ;
    - u_bank1 fakeram7_2048x39 + FIXED ( 22000 12000 ) N ;
    - u_bank2 fakeram7_2048x39 + FIXED ( 43000 12000 ) N ;
    - u_bank3 fakeram7_2048x39 + FIXED ( 64000 12000 ) N ;
    - u_log fakeram_256x64 + FIXED ( 160000 2000 ) N ;
    - _100_ INVx1_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 20162 1080 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 20324 1080 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 20486 1080 ) N ;
    - _104_ INVx1_ASAP7_75t_SL + PLACED ( 20648 1080 ) N ;
    - _105_ INVx1_ASAP7_75t_SL + PLACED ( 20810 1080 ) N ;
    - _106_ INVx1_ASAP7_75t_SL + PLACED ( 20972 1080 ) N ;
    - _107_ INVx1_ASAP7_75t_SL + PLACED ( 21134 1080 ) N ;
    - _108_ INVx1_ASAP7_75t_SL + PLACED ( 21296 1080 ) N ;
    - _109_ INVx1_ASAP7_75t_R + PLACED ( 21458 1080 ) N ;
    - _110_ INVx1_ASAP7_75t_R + PLACED ( 21620 1080 ) N ;
    - _111_ INVx1_ASAP7_75t_R + PLACED ( 21782 1080 ) N ;
    - _112_ INVx1_ASAP7_75t_R + PLACED ( 21944 1080 ) N ;
    - _113_ INVx1_ASAP7_75t_R + PLACED ( 22106 1080 ) N ;
    - _114_ INVx1_ASAP7_75t_R + PLACED ( 22268 1080 ) N ;
    - _115_ INVx1_ASAP7_75t_R + PLACED ( 22430 1080 ) N ;
    - _116_ INVx1_ASAP7_75t_R + PLACED ( 22592 1080 ) N ;
    - _117_ INVx1_ASAP7_75t_R + PLACED ( 22754 1080 ) N ;
    - _118_ INVx1_ASAP7_75t_R + PLACED ( 22916 1080 ) N ;
    - _119_ INVx1_ASAP7_75t_R + PLACED ( 23078 1080 ) N ;
END COMPONENTS
END DESIGN
