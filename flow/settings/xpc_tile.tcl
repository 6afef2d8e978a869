# libraries
set cell_vts {RVT LVT SLVT}
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
set hold_cells {}

# netlist and constraints
set netlist build/xpc_tile/synth/xpc_tile.v
set sdc constraints/xpc_tile.func.sdc

# scan
set scan_swap {
    DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
    DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
    DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
}
set scan_exclude {}
set sync_first_stage {}

# routing and placement
set place_from scan
set signal_layers M2-M6
set clock_layers M4-M6
set wire_layers {}
set place_density 0.60
set repair_in_placement 1
set repair_timing_in_placement 0

# clock tree and port buffers
# skew bounds of the tree
set tree_skew {-max_skew 20}
# SRAMs whose clock pins are joined to the register tree once it is built
set sram_masters {}
set input_buffer BUFx2_ASAP7_75t_R
# whether the floorplan has buffered the inputs already
set inputs_buffered 0

# threshold voltage swaps on the routed layout: slew aim on held wires (none)
# and the hold slack that a swap must leave, in ps
set held_slew_aim {}
set hold_margin_vt 5
# farthest a register may stand from its leaf driver, in um (none)
set clock_reach {}

# hold margins of the repairs after the tree and on the global routes
# They leave about 10 ps at the fast corner once routed, which covers the
# few picoseconds by which a block reads worse in flat timing.
set hold_margins {15 10}
