# The 1.25 GHz grade keeps the release's settings, with its own netlist and
# constraints, in the grade's build folder.
source flow/settings/xpc_tile.tcl
set level xpc_tile

set netlist build/fast/xpc_tile/synth/xpc_tile.v
set sdc constraints/fast/xpc_tile.func.sdc

# floorplan
# the released outline, in um
set tile_die {126.414 42.930}
