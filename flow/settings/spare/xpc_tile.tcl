# The base of release 1.3 is the 1.25 GHz grade with spare cells. It keeps
# the grade's settings and netlist, and places spare groups between the scan
# stage and the placement, in a build folder of its own.
source flow/settings/fast/xpc_tile.tcl
set place_from spares

# spare cells
# Sixteen groups of thirteen gates and a flop, about 1% of the tile's cells.
# The queue holds the tile's event counts, so its registers weigh four times
# as much as the lanes' in placing the groups.
set spare_from scan
set spare_groups 16
set spare_bin 16.0
set spare_bin_groups 2
set spare_weighted {u_queue.* cycle_count*}
set spare_weight 4.0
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
set spare_clock_register {cycle_count[0]$_SDFFE_PP0P_}
