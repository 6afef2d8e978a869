source flow/corners.tcl
load_stage last_eco
set ::clock_tree_built 1
load_timing
load_shift_mode

set reports $build/final
file mkdir $reports

# fill
# Plain fillers only, of each flavour so that they match the implant of
# their neighbours. The decap cells draw M1 that can break spacing to the
# wires already routed beside them.
set fillers {}
foreach vt $cell_vts {
    set tag [string map {VT ""} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# hand-off database, DEF and netlist
save_stage final
write_verilog -remove_cells $fillers $build/final/$level.v

# parasitics of every corner, which a dirty pass cannot have
if {[info exists ::env(DIRTY_ROUTE)]} {
    exit
}
extract_timing $build/final/${level}_slow.spef
foreach corner {typical fast} {
    file copy -force $build/final/${level}_slow.spef $build/final/${level}_$corner.spef
}

# reports
report_scenes final
report_design_area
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
report_hold_cells final
