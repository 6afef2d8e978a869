source flow/corners.tcl
load_stage place
load_timing

set reports $build/cts
file mkdir $reports

# clock tree
# Large LVT buffers and clusters of 32 keep the tree at five or six levels,
# the 144 clock gates included. Its latency is paid twice at every input
# register, as the 5% derate on each side of a hold check, so a short tree
# saves hold cells on the inputs.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_slew 60 -max_skew 20 -sink_clustering_size 32

# port buffers
# Sign-off wants a buffer at every port that switches. The netlist leaves
# the step and valid inputs on logic gates and two chain ends on their last
# flop, so every port gets its own buffer, the clock and the constant ports
# aside. They go in behind the tree: placed ahead of it, the shifted cells
# gave a tree whose gated branches came 25 ps late.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
load_shift_mode
estimate_parasitics -placement
report_scenes tree

# setup and hold in both modes at both corners
# The chains behind the clock gates get their hold padding from the
# functional mode, where the SI checks are timed as well. In the shift mode
# SE holds every gate open, and the timer passes no edge through such a gate.
# The hold margin leaves about 10 ps at the fast corner once routed, which
# covers the few picoseconds by which a block reads worse in flat timing.
set setup_margin 10
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
with_scan_enable_free {
    repair_design
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_hold_cells cts
report_scenes cts
report_clock_skew > $reports/clock.rpt
report_clock_skew -hold >> $reports/clock.rpt
report_clock_latency >> $reports/clock.rpt
with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

save_stage cts
