source flow/setup.tcl
load_stage $place_from
load_timing

set side [expr {$level eq "xpc_tile" ? "tile" : "top"}]
set reports $build/place
file mkdir $reports

# first placement, for the scan order only
global_placement -density $place_density
source flow/$side/stitch.tcl

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density \
    -keep_resize_below_overflow [expr {$repair_in_placement ? 1.0 : 0.0}]
estimate_parasitics -placement

# slew, load and fanout repair
# The functional constraints hold scan_en at 0, and repair leaves a constant
# net alone. It is freed for the repair so that its thousands of loads get
# a buffer tree, then held again for the functional report.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {$repair_timing_in_placement} {
    repair_timing -setup -setup_margin 0 -few_cells
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_tns
report_wns
report_tns > $reports/setup.rpt
report_wns >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_ends.rpt
report_net -connections scan_en > $reports/scan_en.rpt

save_stage place
write_verilog $build/place/$level.v
