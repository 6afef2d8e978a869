# Release 1.1 is an ECO on the routed top of release 1.0. It keeps the top's
# settings, constraints and file names in a build folder of its own.
source flow/settings/xpc_top.tcl
set level xpc_top

# start database and edits
set eco_start build/xpc_top/final/xpc_top.odb
set eco_edits $build/cones/edits.tcl
set eco_port_buffer BUFx2_ASAP7_75t_R

# New cells start at the mean place of the pins that they connect, and
# detailed placement moves them no further than this into free sites.
set eco_max_displacement {40 10}

# Repairs may size and buffer the new cells and the nets that they touch
# alone, to the release's own hold margin.
set eco_repair 1
set eco_hold_margin 5
