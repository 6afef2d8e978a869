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

# The row-3 and row-4 port buffers drive about 140 um of M7 to spine B. A
# BUFx2 left a 261-ps slew at the register, whose setup then took 75 ps of
# the grade's window, and a BUFx4 takes the footprint of the rows' delay cell.
set port_buffers {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
