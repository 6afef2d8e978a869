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
        # The repair leaves alone the wires that the floorplan holds without
        # buffers, so the driver of each one whose slew misses takes the next
        # size up, twice at most. A wire that still misses is freed, so that the
        # repair can buffer it.
        set larger {
            BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
            HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
            INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx3_ASAP7_75t_R
            INVx3_ASAP7_75t_R INVx4_ASAP7_75t_R INVx4_ASAP7_75t_R INVx6_ASAP7_75t_R
            INVx6_ASAP7_75t_R INVx8_ASAP7_75t_R
        }
        set slew_limit [expr {0.9 * 320.0}]
        set resized 0
        set released 0
        for {set round 0} {$round < 3} {incr round} {
            set changed 0
            foreach net [[ord::get_db_block] getNets] {
                if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver ""
                set worst 0.0
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    } else {
                        set pin [get_pins -quiet [$iterm getName]]
                        if {$pin ne ""} {
                            set worst [expr {max($worst, [get_property $pin slew_max])}]
                        }
                    }
                }
                set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
                if {$worst > $slew_limit && $round == 2} {
                    $net setDoNotTouch 0
                    incr released
                } elseif {$worst > $slew_limit && [dict exists $larger $master]} {
                    set held [$driver isDoNotTouch]
                    $driver setDoNotTouch 0
                    $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
                    $driver setDoNotTouch $held
                    $driver setPlacementStatus PLACED
                    incr changed
                }
            }
            incr resized $changed
            if {$changed == 0} {
                break
            }
        }
        puts "eco: $resized drivers of held wires sized up, $released wires freed for buffers"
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
