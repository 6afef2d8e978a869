# spare groups of both levels
# A group holds a tie cell, thirteen gates and a scan flop, in one row of
# 6.21 um. A bin takes at most two groups, and a register of the modules
# where changes have come weighs four cells.
set spare_kinds {
    INVx2_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 3
    NOR2x1_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AOI22x1_ASAP7_75t_R 1
    XNOR2x1_ASAP7_75t_R 1
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_bin_groups 2
set spare_weight 4.0
