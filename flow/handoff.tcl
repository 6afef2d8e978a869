source flow/corners.tcl
load_stage final

set handoff $::env(HANDOFF)
set view_sdc $::env(VIEW_SDC)

# abstract, once, beside the slow view
# Every layer that the top uses is closed over its whole die, M8 and M9 of its
# grid as well, so the chip routes nothing over the block. It reaches the
# signal pins at the block's edges and the M9 supply pins from the bumps.
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}

# timing view of the one corner loaded
# The constraints are a copy of the functional ones without set_driving_cell,
# which would count the clock port's driver into every arc. One view serves
# every mode: the shift clocks are created as the shift constraints define
# them, and the test pins and shift clock pins are freed, so that the view
# holds the arcs of the functional clocks and of the shift clocks side by
# side. The bounds on the scan ports are taken off, so that scan_in gets its
# setup and hold checks against its shift clock.
set ::clock_tree_built 1
read_sdc $view_sdc/[file tail $sdc]
source $platform/setRC.tcl

set shift_clocks {}
set shift_ports {}
set shift_sdc [open $view_sdc/$level.shift.sdc]
foreach line [split [read $shift_sdc] "\n"] {
    if {[regexp {^create_clock -name (\w+) .*\[get_ports (\w+)\]$} $line -> clock port]} {
        eval $line
        lappend shift_clocks $clock
        lappend shift_ports $port
    }
}
close $shift_sdc
if {[llength $shift_clocks] == 0} {
    error "no create_clock in $view_sdc/$level.shift.sdc"
}
unset_case_analysis [get_ports [concat $shift_ports test_mode scan_en]]
set_propagated_clock [get_clocks $shift_clocks]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$corners $handoff/${level}_$corners.lib

# clocks of the view
foreach clock [all_clocks] {
    puts [format "handoff %s: %s period %.2f ps" $corners [get_full_name $clock] [get_property $clock period]]
}
report_clock_latency
