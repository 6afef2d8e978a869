# libraries
set cell_vts {RVT LVT SLVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# The delay cells, which the thin-cell rule bars, are allowed back for the
# instruction inputs' port buffers and for hold padding elsewhere.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# the tile's final views
set tile_views build/xpc_tile/views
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
set repair_timing_in_placement 1

# clock tree and port buffers
# The tree may skew registers by up to 30 ps where that pays, which spares
# hold padding at the instruction inputs, where the strip has no room left.
set tree_skew {-max_skew 40 -useful_skew 30}
# SRAMs whose clock pins are joined to the register tree once it is built
set sram_masters {fakeram7_2048x39 fakeram_256x64}

# Each instruction input takes its hold padding in its port buffer, a delay
# cell of about 70 ps at the slow corner and 35 ps at the fast one, because
# the south strip has no room for more cells beside the port registers.
set input_buffer HB4xp67_ASAP7_75t_R
# The port cells by tile row. The input buffer of a row-3 or row-4 port drives
# about 140 um of M7 up to its register in spine B, on which a delay cell
# would break the slew limit, so those rows take a plain buffer and leave the
# padding to the wire and the hold repair. Each inverter drives its tile pin
# from the channel in front of it.
set port_buffers {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set port_inverters {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R}
# the inverter of a spine register bit, which drives its three copies over
# up to about 140 um of M7
set spine_inverter INVx4_ASAP7_75t_R

# whether the floorplan has buffered the inputs already
set inputs_buffered 1

# Slew and load are repaired after the tree and again on the extracted
# wires of the ECO stage, not on the global routes.
set electrical_repair_after_route 1

# last ECO on the routed layout
# Sign-off's extraction reads the far end of a held wire up to 15% slower
# than the flow's own (runs/xpc_top_closure.rst), so those wires are aimed at
# 86% of the 320-ps limit, in ps. A swap must leave 5 ps of hold slack.
set held_slew_aim 275
set hold_margin_vt 5
# The tree joined u_ports.bundle_data[510] in spine B to a leaf in spine A,
# 95 um away, and its clock pin had 65 ps of slew at the typical corner
# (limit 60). A register further than this, in um, from its leaf driver moves
# to the nearest leaf driver of its clock.
set clock_reach 90

# hold margins of the repairs after the tree and on the global routes
set hold_margins {10 5}
