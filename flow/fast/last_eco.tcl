source flow/last_eco.tcl

# setup swaps
# Cells on the paths that still miss setup_vt_aim take the next faster
# threshold voltage, worst path first and one step a round, and a swap stays
# only where every scene keeps hold_margin_vt of hold slack, or what it had if
# that was less. Registers, clock gates and the tree keep their cells. A
# swap keeps the footprint and pins, so the routes and the extracted wires
# stay as they are. The aim, in ps, leaves room for the few picoseconds by
# which sign-off's extraction reads held wires slower than the flow's.
set setup_vt_aim 10
set block [ord::get_db_block]
set db [ord::get_db]
set hold_floor [expr {min($hold_margin_vt, [worst_of_scenes -min])}]
set setup_swaps 0
set setup_kept_back 0
for {set round 0} {$round < 6} {incr round} {
    set tried {}
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_vt_aim -group_path_count 2000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[llength [get_ports -quiet $name]] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
                continue
            }
            dict set tried [$inst getName] 1
            set master [[$inst getMaster] getName]
            set next [faster_master $master]
            if {$next eq "" || [$db findMaster $next] eq "NULL" || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
                continue
            }
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $next]
            if {[worst_of_scenes -min] < $hold_floor} {
                $inst swapMaster [$db findMaster $master]
                incr setup_kept_back
            } else {
                incr setup_swaps
                incr changed
            }
            $inst setDoNotTouch $held
        }
    }
    puts [format "last_eco: setup swap round %d, %d swaps, worst setup slack %.1f ps" $round $changed [worst_of_scenes -max]]
    if {$changed == 0} {
        break
    }
}
puts "last_eco: $setup_swaps setup swaps to a faster threshold voltage, $setup_kept_back taken back for hold"

# sizing of what still misses
# Cells on the few paths left take larger sizes, the changed nets are routed
# again and the wires are extracted anew.
if {[worst_of_scenes -max] < 0} {
    global_route -start_incremental
    repair_timing -setup -sequence size -setup_margin 5
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    save_stage last_eco
    extract_timing $build/last_eco/$level.spef
}

save_stage last_eco
report_scenes last_eco
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
