# The 1.25 GHz grade keeps the release's settings, with its own netlist,
# constraints and tile.
source flow/settings/xpc_top.tcl
set level xpc_top

set netlist build/fast/xpc_top/synth/xpc_top.v
set sdc constraints/fast/xpc_top.func.sdc

set tile_views build/fast/xpc_tile/views
set macro_lefs [list \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram_256x64.lef \
    $tile_views/xpc_tile.lef]
set macro_libs [list \
    $platform/lib/NLDM/fakeram7_2048x39.lib \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $tile_views/xpc_tile_slow.lib]
