set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# functional pins
# Every pin faces a top register one hop away: the P stage, the distribution
# and the rearm registers on the way in, the spine, X-alarm and bank intake
# registers on the way out. Of the 800 ps core period the top keeps 400.0 ps
# for its clock-to-output and the wire to an input pin, and 444.4 ps for the
# wire from an output pin and its own setup, the same times as in release
# 1.1. In shift the same times hold against the longer shift period.
# The reset pin feeds every entry gate through the tile's reset tree, while
# the top's reset register reaches the pin in about 315 ps, so the top keeps
# 340 ps of it and the tile 460 ps.
set_input_delay {*}$outside -max 400.0 [get_ports in_*]
set_input_delay {*}$outside -max 340.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports {rst_n in_*}]
set_output_delay {*}$outside -max 444.4 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]
