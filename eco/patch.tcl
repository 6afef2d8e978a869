source flow/corners.tcl
read_db $eco_start
set ::clock_tree_built 1
load_timing
load_shift_mode

set reports $build/last_eco
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $eco_edits

read_spef [file rootname $eco_start]_slow.spef
report_scenes start

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![$master isSequential] && ![string match ICG* [$master getName]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
proc is_new {inst} {
    global start_cells
    expr {![dict exists $start_cells [$inst getName]]}
}
global_route -start_incremental

# old cones
# The logic that feeds the changed registers in the released layout, with
# the buffers that the repairs put on it, back to registers, macros and ports.
set old_cone [dict create]
set pending {}
foreach entry $eco_changed_registers {
    set register [$block findInst [lindex $entry 0]]
    if {$register eq "NULL"} {
        error "changed register [lindex $entry 0] is not in the layout"
    }
    lappend pending [[$register findITerm D] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [driver_of $net]
    if {$driver eq "" || ![logic_cell [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $old_cone [$inst getName]]} {
        continue
    }
    dict set old_cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
puts "eco: [dict size $old_cone] cells in the released cones"

# net references of the edits
set added {}
proc port_net {name} {
    global block db eco_port_buffer added
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && [llength [$master getMTerms]] == 2} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    # an input that the release left unread takes a port buffer at its pin
    set buffer [odb::dbInst_create $block [$db findMaster $eco_port_buffer] eco_input_buffer_[regsub -all {\W} $name _]]
    set output [odb::dbNet_create $block eco_input_[regsub -all {\W} $name _]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    touch $net
    return $output
}

proc resolve {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        register - pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin is not connected"
            }
        }
        new {
            set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm QN] getNet]
        }
        port {
            set net [port_net $name]
        }
        default {
            error "unknown reference $reference"
        }
    }
    touch $net
    return $net
}

# new registers
# Each takes the scan twin of its cell, the clock net of the nearest register
# beside it on its clock, and the scan enable of that register.
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master data output peers
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[string match $plain* $master]} {
            set twin [string map [list $plain $scan] $master]
        }
    }
    if {$twin eq ""} {
        error "$master of $name has no scan twin"
    }
    # bus brackets are escaped in a flat name, as in the released registers
    set register [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    set net [odb::dbNet_create $block eco_[regsub -all {\W} $name _]]
    [$register findITerm QN] connect $net
    touch $net
    lappend new_registers [list $register $data $peers]
    lappend added $register
}

# new cone cells
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    lappend added $inst
}
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [$block findInst $name]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [resolve $reference]
    }
}
foreach entry $new_registers {
    lassign $entry register data peers
    [$register findITerm D] connect [resolve $data]
}

# changed registers take their new cones
foreach entry $eco_changed_registers {
    lassign $entry name data
    set iterm [[$block findInst $name] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [resolve $data]
}

# dead cells of the released cones
set removed {}
set swept 1
while {$swept} {
    set swept 0
    dict for {name inst} $old_cone {
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        lappend removed $name
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            } else {
                touch $net
            }
        }
        set swept 1
    }
}
puts "eco: [llength $removed] cells of the released cones removed"

# first places
# Every new cell starts at the mean of the pins that it connects: placed
# cells and ports first, then the new cells' own estimates, over a few
# rounds.
set place [dict create]
foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set place [$inst getName] [centre $inst]
    }
}
foreach entry $new_registers {
    lassign $entry register data peers
    set best ""
    foreach peer $peers {
        set other [$block findInst $peer]
        if {$other ne "NULL"} {
            lappend best $other
        }
    }
    dict set new_peers [$register getName] $best
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[$inst getPlacementStatus] eq "PLACED" && [string match eco_input_* [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $place [$neighbour getName]]} {
                    lassign [dict get $place [$neighbour getName]] x y
                } elseif {![is_new $neighbour]} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count > 0} {
            dict set place [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $place [$inst getName]]} {
        error "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# clock, scan enable and chain of the new registers
# A new register joins the chain just ahead of the nearest scan flop: it
# takes that flop's scan input, and its output becomes that flop's scan input.
proc distance_to {inst x y} {
    lassign [centre $inst] other_x other_y
    expr {abs($other_x - $x) + abs($other_y - $y)}
}
set scan_flops {}
set chain_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_new $inst]} {
        lappend scan_flops $inst
    }
}
foreach entry $new_registers {
    lassign $entry register data peers
    lassign [centre $register] x y
    set nearest ""
    foreach peer [dict get $new_peers [$register getName]] {
        if {$nearest eq "" || [distance_to $peer $x $y] < [distance_to $nearest $x $y]} {
            set nearest $peer
        }
    }
    set clock [[$nearest findITerm CLK] getNet]
    [$register findITerm CLK] connect $clock
    touch $clock
    set enable [[$nearest findITerm SE] getNet]
    [$register findITerm SE] connect $enable
    touch $enable

    set next ""
    foreach flop $scan_flops {
        if {$next eq "" || [distance_to $flop $x $y] < [distance_to $next $x $y]} {
            set next $flop
        }
    }
    set scan_input [$next findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$register findITerm SI] connect $chain_net
    $scan_input connect [[$register findITerm QN] getNet]
    touch $chain_net
    dict set chain_nets [$chain_net getName] 1
    lappend scan_flops $register
    puts "eco: [$register getName] on clock net [$clock getName], ahead of [$next getName] in its chain"
}

# legal places for the new cells alone
# The start cells are locked while anything places, so that neither the
# legalizer nor the repairs move one.
proc lock_start_cells {} {
    global block
    set held {}
    foreach inst [$block getInsts] {
        if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc unlock {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
set held [lock_start_cells]
detailed_placement -max_displacement $eco_max_displacement
unlock $held
check_placement -verbose
save_stage patch

# route the changed nets
proc route_touched {} {
    global block touched
    foreach inst [$block getInsts] {
        if {[is_new $inst]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    touch [$iterm getNet]
                }
            }
        }
    }
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

proc detailed_route_with_antennas {} {
    global reports
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt
    if {[ant::antenna_violation_count] > 0} {
        repair_antennas -jumper_only
        detailed_route -output_drc $reports/drc.rpt -verbose 1
        check_antennas -report_file $reports/antenna.rpt
    }
}

set rerouted [route_touched]
global_route -end_incremental
detailed_route_with_antennas

# timing of the changed endpoints
# Their D pins, the scan inputs of the new registers and of the flops that
# follow them in their chains, on the extracted wires.
set endpoints {}
foreach name [concat [lmap entry $eco_changed_registers {lindex $entry 0}] [lmap entry $eco_new_registers {lindex $entry 0}]] {
    lappend endpoints [[$block findInst $name] findITerm D]
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set driver [driver_of [[$inst findITerm SI] getNet]]
        if {[is_new $inst] || ($driver ne "" && [is_new [$driver getInst]])} {
            lappend endpoints [$inst findITerm SI]
        }
    }
}
proc worst_endpoint {side} {
    global endpoints
    set worst 1e9
    foreach mode {func shift} {
        set_mode $mode
        foreach iterm $endpoints {
            foreach pin [get_pins -quiet [$iterm getName]] {
                set worst [expr {min($worst, [get_property $pin $side])}]
            }
        }
    }
    set_mode func
    return $worst
}
proc report_endpoints {stage} {
    global endpoints reports
    puts [format "%s: %d changed endpoints, worst setup %.1f ps, worst hold %.1f ps" $stage [llength $endpoints] \
        [worst_endpoint slack_max] [worst_endpoint slack_min]]
    set pins {}
    foreach iterm $endpoints {
        lappend pins {*}[get_pins -quiet [$iterm getName]]
    }
    foreach mode {func shift} {
        set_mode $mode
        report_checks -path_delay max -to $pins -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${stage}_${mode}_setup.rpt
        report_checks -path_delay min -to $pins -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/${stage}_${mode}_hold.rpt
    }
    set_mode func
}
extract_timing $reports/routed.spef
report_scenes routed
report_endpoints routed

# A miss at a changed endpoint is repaired on the extracted wires. Only the
# new cells, the nets that they drive and the chain nets that now reach a new
# register may be sized or buffered. The released registers that feed the
# new cones keep their output nets, whose other paths were closed.
set setup_missed [expr {[worst_endpoint slack_max] < 0}]
set hold_missed [expr {[worst_endpoint slack_min] < 0}]
if {$eco_repair && ($setup_missed || $hold_missed)} {
    global_route -start_incremental
    set fixed_cells {}
    foreach inst [$block getInsts] {
        if {![is_new $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend fixed_cells $inst
        }
    }
    set fixed_nets {}
    foreach net [$block getNets] {
        set driver [driver_of $net]
        if {($driver eq "" || ![is_new [$driver getInst]]) && ![dict exists $chain_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend fixed_nets $net
        }
    }
    set held [lock_start_cells]
    if {$setup_missed} {
        repair_timing -setup -setup_margin 5
    }
    if {$hold_missed} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement -max_displacement $eco_max_displacement
    unlock $held
    check_placement -verbose
    foreach inst $fixed_cells {
        $inst setDoNotTouch 0
    }
    foreach net $fixed_nets {
        $net setDoNotTouch 0
    }
    set rerouted [route_touched]
    global_route -end_incremental
    detailed_route_with_antennas
}

# The router's patches are lost to extraction, so the database is saved first.
set added [lmap inst [$block getInsts] {expr {[is_new $inst] ? $inst : [continue]}}]
puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets routed again"
save_stage last_eco
extract_timing $build/last_eco/$level.spef
report_scenes last_eco
report_endpoints last_eco
report_hold_cells last_eco
set record [open $reports/eco.txt w]
puts $record "cells_added [llength $added]"
puts $record "cells_removed [llength $removed]"
puts $record "nets_rerouted $rerouted"
foreach name $removed {
    puts $record "removed $name"
}
foreach inst $added {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
close $record
