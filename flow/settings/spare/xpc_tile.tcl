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
set spare_weighted {u_queue.* cycle_count*}
source flow/settings/spare/groups.tcl
set spare_clock_register {cycle_count[0]$_SDFFE_PP0P_}
