source flow/corners.tcl
load_stage route
set ::clock_tree_built 1
load_timing
load_shift_mode

set reports $build/eco
file mkdir $reports

# A dirty pass has no parasitics and takes no repair.
if {[info exists ::env(DIRTY_ROUTE)]} {
    save_stage eco
    exit
}

read_spef $build/route/$level.spef
report_scenes route

# last setup and hold misses
# A repair takes the detailed wires off the nets that it changes, and the
# router wires them again from the incremental global routes.
set setup_missed [expr {[worst_of_scenes -max] < 0}]
set hold_missed [expr {[worst_of_scenes -min] < 0}]
set limits_missed 0
if {[info exists electrical_repair_after_route]} {
    with_scan_enable_free {
        set limits_missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    }
}
puts "eco: setup missed $setup_missed, hold missed $hold_missed, $limits_missed slew and load misses to repair"
if {$setup_missed || $hold_missed || $limits_missed > 0} {
    global_route -start_incremental
    if {$limits_missed > 0} {
        with_scan_enable_free {
            repair_design
        }
    }
    if {$setup_missed} {
        repair_timing -setup -few_cells
    }
    if {$hold_missed} {
        repair_timing -hold -hold_margin 5
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}

save_stage eco

# timing with extracted parasitics
extract_timing $build/eco/$level.spef
report_scenes eco
report_design_area
report_hold_cells eco
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
