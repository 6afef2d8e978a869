# The base of release 1.3 is the 1.25 GHz grade with spare cells. It keeps
# the grade's settings and netlist, reads the base's own tile, and places
# spare groups between the register stage and the placement, in a build
# folder of its own.
source flow/settings/fast/xpc_top.tcl

set tile_views build/spare/xpc_tile/views
set macro_lefs [string map [list build/fast/xpc_tile/views $tile_views] $macro_lefs]
set macro_libs [string map [list build/fast/xpc_tile/views $tile_views] $macro_libs]
set place_from spares

# spare cells
# Forty groups of thirteen gates and a flop, about 1.7% of the top's own
# cells. The host and counter registers weigh four times as much as the
# others in placing the groups, since the changes of this block have come
# there.
set spare_from registers
set spare_groups 40
set spare_bin 20.0
set spare_weighted {u_host.* u_ahb.* u_responder.* u_counters.*}
source flow/settings/spare/groups.tcl
set spare_clock_register {u_counters.clear_late$_DFF_P_}

# clock tree
# Leaves of 33 registers on a BUFx8 reached 86.8 ps at SS (61.7 ps at the
# typical corner, against 60) in the grade. Leaves of at most 24 registers
# within 30 um keep them under the 78-ps aim at SS, and the last ECO's leaf
# step repairs only what remains.
set tree_skew {-max_skew 40 -useful_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 30}

# last ECO
# D pins that miss hold in the flat timing of the base alone
# (make checks-spare, check-flat-timing-shift-fast), the hold that each
# must gain in the top's own timing, and the setup that every scene keeps,
# in ps
set flat_hold_pins {u_ports.bundle_cycle_start$_DFF_P_/D}
set flat_hold_aim 3.0
set flat_hold_setup_floor 0.0
