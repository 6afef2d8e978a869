# libraries
set cell_vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# the tile's views from its placed database until the routed ones exist
set tile_views build/xpc_tile/abstract
set macro_lefs [list \
    $platform/lef/fakeram7_2048x39.lef \
    $platform/lef/fakeram_256x64.lef \
    $tile_views/xpc_tile.lef]
set macro_libs [list \
    $platform/lib/NLDM/fakeram7_2048x39.lib \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $tile_views/xpc_tile_slow.lib]

# netlist and constraints
set netlist build/xpc_top/synth/xpc_top.v
set sdc constraints/xpc_top.func.sdc

# scan
# The capture controller runs on the free core clock and makes the capture
# pulses, so its flops stay out of the chains.
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_exclude {u_capture.*}
set sync_first_stage {*sync.stage1*}

# routing and placement
set place_from registers
# The long nets of the top cross the tiles, where only M7 is free, and run
# along the strips on M4 and M6, so their estimates take M4 across and M7 up.
set signal_layers M2-M7
set clock_layers M4-M7
set wire_layers {M4 M7}
set place_density 0.60

# Repairs that the placer keeps from its half-spread states filled the
# strips with buffers on the nets that cross the tiles, so the top is
# repaired on its final placement alone.
set repair_in_placement 0
