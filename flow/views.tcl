source flow/corners.tcl
load_stage final

set views $build/views
file mkdir $views

# abstract, once, beside the slow view
# Every layer that the tile uses is closed over its whole area, so the top
# routes only M7 over it and joins the M6 supply pins from there.
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# timing view of the one corner loaded
# The constraints are a copy of the functional ones without set_driving_cell,
# which would count an input driver into every arc. The view serves the shift
# mode too, so the bounds on the scan ports are taken off and scan_in gets its
# hold check, and scan_en is freed so that its checks at the SE pins are kept.
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $sdc]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_spef $build/final/${level}_$corners.spef
write_timing_model -library_name ${level}_$corners $views/${level}_$corners.lib

# clock at the registers
set slews [lmap pin [all_registers -clock_pins] {get_property $pin slew_max}]
puts [format "views %s: clock slew at the registers up to %.1f ps" $corners [tcl::mathfunc::max {*}$slews]]
report_clock_skew
report_clock_latency
