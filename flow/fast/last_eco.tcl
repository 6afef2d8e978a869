source flow/last_eco.tcl

# Changed cells are legalized, their nets routed again from the incremental
# global routes, and the wires extracted anew.
proc route_changes {} {
    global reports build level
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    save_stage last_eco
    extract_timing $build/last_eco/$level.spef
}

# setup swaps
# Cells on the paths that still miss setup_vt_aim take the next faster
# threshold voltage, worst path first and one step a round, and a swap stays
# only where every scene keeps hold_margin_vt of hold slack, or what it had if
# that was less. Registers, clock gates and the tree keep their cells. A
# swap keeps the footprint and pins, so the routes and the extracted wires
# stay as they are. The aim, in ps, covers the offset of the port budgets in
# the flat timing of the hierarchy, which counts them from the mean clock
# arrival of every register, the tiles' included, up to about 28 ps away
# from the top's own.
set setup_vt_aim 30
set block [ord::get_db_block]
set db [ord::get_db]

# The earlier stages time the functional and the shift mode. In capture the
# scan outputs take the X-alarm outputs' budget inside the 800-ps bound, so
# the capture mode joins at the slow corner, with the port budgets read
# again once its scene exists.
set capture_sdc [file join [file dirname $sdc] $level.capture.sdc]
read_sdc -mode capture $capture_sdc
define_scene capture_slow -mode capture -liberty [dict get $corner_libs slow]
lappend scenes capture_slow
read_sdc -mode capture $capture_sdc
read_spef $build/last_eco/$level.spef
set_mode func
report_scenes capture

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

# hold padding at the instruction inputs
# The same offset leaves a port whose clock is late at FF short of hold in
# the flat timing. Each instruction input whose hold slack is under
# port_hold_aim takes delay cells between its pin and its first cell, as
# long as its setup slack stays above three times what they add at FF.
set port_hold_aim 30
set padding_master [$db findMaster HB1xp67_ASAP7_75t_R]
set padding_ps 12
set padded_ports 0
set padding_cells 0
set padding {}
foreach bterm [$block getBTerms] {
    if {![string match instr_* [$bterm getName]]} {
        continue
    }
    set port [get_ports [$bterm getName]]
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -from $port -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
    }
    if {$hold >= $port_hold_aim || $hold > 1e8} {
        continue
    }
    set cells [expr {int(ceil(($port_hold_aim - $hold) / double($padding_ps)))}]
    while {$cells > 0 && 3.0 * $cells * $padding_ps > $setup} {
        incr cells -1
    }
    if {$cells > 0} {
        lappend padding $bterm $cells
    }
}

if {[llength $padding]} {
    global_route -start_incremental
    foreach {bterm cells} $padding {
        set net [$bterm getNet]
        for {set cell 0} {$cell < $cells} {incr cell} {
            set load [lindex [$net getITerms] 0]
            set load_inst [$load getInst]
            lassign [$load_inst getLocation] x y
            set inst [odb::dbInst_create $block $padding_master port_hold_${padding_cells}]
            set new_net [odb::dbNet_create $block port_hold_net_${padding_cells}]
            set held_inst [$load_inst isDoNotTouch]
            set held_net [$net isDoNotTouch]
            $load_inst setDoNotTouch 0
            $net setDoNotTouch 0
            $load disconnect
            $load connect $new_net
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $new_net
            $load_inst setDoNotTouch $held_inst
            $net setDoNotTouch $held_net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr padding_cells
        }
        incr padded_ports
    }
    global_connect
    route_changes
}
puts "last_eco: $padding_cells delay cells at $padded_ports instruction inputs"

# sizing of what still misses
# Cells on the few paths left take larger sizes, the changed nets are routed
# again and the wires are extracted anew.
if {[worst_of_scenes -max] < 0} {
    global_route -start_incremental
    repair_timing -setup -sequence size -setup_margin 5
    route_changes
}

# slew after the reroutes
# The routes of this stage lead some wires round the crowded spines, which
# sign-off's extraction reads up to 15% slower than the flow's, and up to
# 26% slower on the held M7 wires to spine B (0.3335 ns at sign-off against
# 265 ps at the far end of one). The driver of each net whose slew is above
# slew_aim, or held_aim on a held wire, takes a cell of about twice the
# strength. A net whose driver has none takes a buffer halfway to its slowest
# load, and a held wire is freed for it, as in the ECO stage. Only those nets
# are routed again and extracted. A new route can itself go round the crowd,
# up to 270 um on M7 for a 44-um hop in spine B, so the rounds go on while
# nets are left, ten at most. A repair of every net over the aim buffered 72
# nets and cost 100 ps of setup.
set slew_aim [expr {0.85 * 320.0}]
set held_aim 250.0
set stronger {
    BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f
    BUFx8 BUFx16f BUFx10 BUFx16f BUFx12 BUFx24 BUFx12f BUFx24
    INVx1 INVx2 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 INVx5 INVx11 INVx6 INVx13
}
set slew_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set slew_drivers 0
set slew_buffers 0
for {set round 0} {$round < 10} {incr round} {
    set slow {}
    with_scan_enable_free {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            set worst 0.0
            set worst_load ""
            foreach pin [load_pins $net] {
                set slew [get_property $pin slew_max]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_load $pin
                }
            }
            if {$worst > ([$net isDoNotTouch] ? $held_aim : $slew_aim)} {
                lappend slow $net $worst_load $worst
            }
        }
    }
    puts [format "last_eco: slew round %d, %d nets above %.0f ps, or %.0f ps if held" $round [expr {[llength $slow] / 3}] $slew_aim $held_aim]
    if {[llength $slow] == 0 || $round == 9} {
        break
    }
    set changes [expr {$slew_drivers + $slew_buffers}]
    global_route -start_incremental
    foreach {net worst_load worst} $slow {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        set larger ""
        if {[regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size kind vt] && [dict exists $stronger $size]} {
            set larger [$db findMaster [dict get $stronger $size]_ASAP7_75t_$vt]
        }
        if {$larger ne "" && $larger ne "NULL"} {
            puts [format "last_eco: %s at %.1f ps, driver %s from %s to %s" [$net getName] $worst [$driver getName] $master [$larger getName]]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster $larger
            $driver setDoNotTouch $held
            $driver setPlacementStatus PLACED
            incr slew_drivers
        } else {
            $net setDoNotTouch 0
            set load_inst [$block findInst [get_full_name [get_cells -of_objects $worst_load]]]
            set dbu [$block getDefUnits]
            lassign [$load_inst getLocation] load_x load_y
            set driver_x $load_x
            set driver_y $load_y
            if {$driver ne ""} {
                lassign [$driver getLocation] driver_x driver_y
            }
            set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
            puts [format "last_eco: %s at %.1f ps, driver %s, buffer at %.1f %.1f um" [$net getName] $worst $master {*}$location]
            set loads [load_pins $net]
            set held_loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
                    lappend held_loads [$iterm getInst]
                    [$iterm getInst] setDoNotTouch 0
                }
            }
            insert_buffer -buffer_cell [$slew_buffer getName] -load_pins $loads -location $location \
                -buffer_name slew_buffer_$slew_buffers -net_name slew_net_$slew_buffers
            foreach inst $held_loads {
                $inst setDoNotTouch 1
            }
            incr slew_buffers
        }
    }
    if {$changes == $slew_drivers + $slew_buffers} {
        global_route -end_incremental
        break
    }
    route_changes
    report_scenes slew_round_$round
}
puts "last_eco: $slew_drivers slew drivers made stronger, $slew_buffers slew buffers, [expr {[llength $slow] / 3}] nets left above the aim"

# clock leaves
# Sign-off holds the clock pins of the registers to 60 ps at TT, which is
# about 85 ps at SS. A leaf of 33 registers on a BUFx8 reached 61.7 ps at TT
# (86.8 ps at SS), so each clock net whose register pins are slower than
# clock_slew_aim at SS takes a driver of about twice the strength, and only
# those nets are routed again.
set clock_slew_aim 78.0
set clock_drivers 0
global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    if {$driver eq "" || $worst <= $clock_slew_aim} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt] && [dict exists $stronger $size]} {
        set larger [$db findMaster [dict get $stronger $size]_ASAP7_75t_$vt]
        if {$larger ne "NULL"} {
            puts [format "last_eco: clock net %s at %.1f ps, driver %s from %s to %s" [$net getName] $worst [$driver getName] $master [$larger getName]]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster $larger
            $driver setDoNotTouch $held
            $driver setPlacementStatus PLACED
            incr clock_drivers
        }
    }
}
if {$clock_drivers > 0} {
    route_changes
} else {
    global_route -end_incremental
}
puts "last_eco: $clock_drivers clock drivers made stronger"

save_stage last_eco
report_scenes last_eco
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
