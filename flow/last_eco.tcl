source flow/corners.tcl
load_stage eco
set ::clock_tree_built 1
load_timing
load_shift_mode

set reports $build/last_eco
file mkdir $reports

# A dirty pass has no parasitics and takes no repair.
if {[info exists ::env(DIRTY_ROUTE)]} {
    save_stage last_eco
    exit
}
read_spef $build/eco/$level.spef

# held wires
# The wires that the floorplan holds without buffers take no buffer from the
# repairs, and sign-off's extraction reads their far ends up to 15% slower
# than the flow's own. The driver of each one whose far end is slower than
# held_slew_aim takes the same cell in a faster threshold voltage. Its
# footprint and pins are the same, so no wire changes and the extraction
# stays valid. A swap that leaves a load with less than hold_margin_vt of hold
# slack in either mode is taken back.
proc faster_master {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc load_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend pins {*}[get_pins -quiet [$iterm getName]]
        }
    }
    return $pins
}

proc worst_hold {pins} {
    set worst 1e9
    foreach mode {func shift} {
        set_mode $mode
        foreach pin $pins {
            set worst [expr {min($worst, [get_property $pin slack_min])}]
        }
    }
    set_mode func
    return $worst
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set swapped 0
set kept_back 0
set still_slow 0
if {$held_slew_aim ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [load_pins $net]
        if {[worst_slew $pins] <= $held_slew_aim} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        while {$driver ne "" && [worst_slew $pins] > $held_slew_aim} {
            set master [[$driver getMaster] getName]
            set next [faster_master $master]
            if {$next eq ""} {
                break
            }
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster $next]
            if {[worst_hold $pins] < $hold_margin_vt} {
                $driver swapMaster [[ord::get_db] findMaster $master]
                $driver setDoNotTouch $held
                incr kept_back
                break
            }
            $driver setDoNotTouch $held
            incr swapped
        }
        if {[worst_slew $pins] > $held_slew_aim} {
            incr still_slow
            puts [format "last_eco: %s still at %.1f ps" [$net getName] [worst_slew $pins]]
        }
    }
}
puts "last_eco: $swapped swaps to a faster threshold voltage, $kept_back taken back for hold, $still_slow held wires still above the aim"

# far clock pins
# The tree builder can join a register to a leaf whose other sinks stand in
# another channel, and the long branch to it gives its clock pin a slow edge
# that the flow's extraction reads low. Each register further than
# clock_reach from its leaf driver moves to the nearest leaf driver of the
# same clock, and only those clock nets are routed again.
set block [ord::get_db_block]
set moves {}
if {$clock_reach ne ""} {
    set reach [expr {round($clock_reach * [$block getDefUnits])}]
    set leaves {}
    foreach net [$block getNets] {
        if {[regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> root]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict lappend leaves $root [list $net [$iterm getInst]]
                }
            }
        }
    }
    dict for {root drivers} $leaves {
        foreach entry $drivers {
            lassign $entry net driver
            lassign [$driver getLocation] driver_x driver_y
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$distance <= $reach} {
                    continue
                }
                set nearest ""
                set best $distance
                foreach other $drivers {
                    lassign [[lindex $other 1] getLocation] other_x other_y
                    set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$other_distance < $best} {
                        set nearest [lindex $other 0]
                        set best $other_distance
                    }
                }
                if {$nearest ne ""} {
                    lappend moves [list $iterm $net $nearest $distance $best]
                }
            }
        }
    }
}
if {[llength $moves]} {
    global_route -start_incremental
    foreach move $moves {
        lassign $move iterm from to distance best
        set register [$iterm getInst]
        set held [$register isDoNotTouch]
        $register setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        $register setDoNotTouch $held
        puts [format "last_eco: %s moved from %s to %s, %.1f um from its driver instead of %.1f" [$register getName] \
            [$from getName] [$to getName] [expr {$best / double([$block getDefUnits])}] \
            [expr {$distance / double([$block getDefUnits])}]]
        foreach net [list $from $to] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
}
puts "last_eco: [llength $moves] registers moved to a nearer leaf"

# The router's patches are lost to extraction, so the database is saved first.
save_stage last_eco
if {[llength $moves]} {
    extract_timing $build/last_eco/$level.spef
} else {
    file copy -force $build/eco/$level.spef $build/last_eco/$level.spef
}
report_scenes last_eco
report_hold_cells last_eco
