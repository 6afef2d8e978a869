source flow/corners.tcl
load_stage cts
set ::clock_tree_built 1
load_timing
load_shift_mode

set reports $build/route
file mkdir $reports

# global route
# A first pass through the back end may go on from a global route that still
# overflows, with the detailed route cut short, to reach the later stages.
# DIRTY_ROUTE gives the number of detailed route iterations for it. Such a
# layout is for reading the later stages and is never signed off.
set route_options {}
set detail_options {}
if {[info exists ::env(DIRTY_ROUTE)]} {
    set route_options {-allow_congestion}
    set detail_options [list -droute_end_iter $::env(DIRTY_ROUTE)]
    puts "route: dirty pass, global route may overflow, $::env(DIRTY_ROUTE) detailed iterations"
}
global_route -congestion_report_file $reports/congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
report_scenes global_route

# setup and hold on the global routes
# A level that sets electrical_repair_after_route leaves slew and load to the
# ECO stage. On the top's global routes the repair took about 5,600 buffers
# for wires over the tiles, which the channels could not route, while its
# tree stage had a clean electrical report.
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin [lindex $hold_margins 1]
if {![info exists electrical_repair_after_route]} {
    with_scan_enable_free {
        repair_design
    }
}
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes repaired

# detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$detail_options

check_antennas -report_file $reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$detail_options
    check_antennas -report_file $reports/antenna.rpt
}

# The router's patches are lost to extraction, so the database is saved first.
save_stage route

# Extraction refuses a layout with shorts, so a dirty pass ends here.
if {[info exists ::env(DIRTY_ROUTE)]} {
    exit
}

# timing with extracted parasitics
extract_timing $build/route/$level.spef
report_scenes route
report_design_area
report_hold_cells route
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
