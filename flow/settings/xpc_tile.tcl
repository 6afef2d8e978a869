# libraries
set cell_vts {RVT LVT SLVT}
set macro_lefs {}
set macro_libs {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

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
