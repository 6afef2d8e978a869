VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - spare_0_nand2x1_0 NAND2x2_ASAP7_75t_R + FIXED ( 702 540 ) N ;
    - spare_0_nor2x1_0 NOR2x1_ASAP7_75t_R + FIXED ( 1242 540 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + FIXED ( 1566 540 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - spare_1_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 702 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_tie_net ( spare_0_tie L ) ( spare_0_nand2x1_0 A ) ( spare_0_nand2x1_0 B ) ( spare_0_nor2x1_0 A ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_tie_net ( spare_1_tie L ) ( spare_1_nor2x1_0 A ) ( spare_1_nor2x1_0 B ) + USE SIGNAL ;
    - logic_net ( spare_0_nor2x1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
