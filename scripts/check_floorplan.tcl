set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/place/$level.def

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set failed 0

proc check {ok message} {
    global failed
    if {$ok} {
        puts "pass: $message"
    } else {
        puts "FAIL: $message"
        incr failed
    }
}

proc microns {value} {
    global dbu
    format %.2f [expr {$value / $dbu}]
}

proc layer_number {name} {
    string range $name 1 end
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_box {bterm} {
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

proc pin_side {bterm} {
    global die
    set box [pin_box $bterm]
    if {[$box yMin] == [$die yMin]} {
        return bottom
    } elseif {[$box yMax] == [$die yMax]} {
        return top
    } elseif {[$box xMin] == [$die xMin]} {
        return left
    } elseif {[$box xMax] == [$die xMax]} {
        return right
    }
    return inside
}

proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# routing layers, against the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(M[0-9])"} $limits -> top_layer
regexp {top_supply_layer = "(M[0-9])"} $limits -> top_supply_layer
set top_signal [layer_number $top_layer]
set top_supply [layer_number $top_supply_layer]
check [expr {[layer_number [lindex [split $signal_layers -] 1]] == $top_signal}] \
    "signal routing ends on [lindex [split $signal_layers -] 1], the limit is $top_layer"
check [expr {[layer_number [lindex [split $clock_layers -] 1]] <= $top_signal}] \
    "clock routing ends on [lindex [split $clock_layers -] 1]"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top_signal} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins] found)"

foreach name {VDD VSS} {
    set used {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend used [layer_number [[$box getTechLayer] getName]]
            }
        }
    }
    set used [lsort -integer -unique $used]
    check [expr {[lindex $used end] == $top_supply}] "$name grid uses M[join $used {, M}], up to $top_supply_layer"
    if {$level eq "xpc_top"} {
        check [expr {8 in $used && 9 in $used}] "$name has M8 and M9 straps"
    }
}

# utilization of the tile
# The outline is sized for the scan netlist and its taps, before placement
# adds its repair buffers, so the target is held against that netlist.
proc cell_area {def} {
    global db
    set area 0.0
    set inside 0
    set file [open $def]
    while {[gets $file line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
            set master [$db findMaster $master_name]
            if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} $master_name]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    close $file
    return $area
}

set db [ord::get_db]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set sized [expr {100.0 * [cell_area $build/scan/$level.def] / $core_area}]
set placed [expr {100.0 * [cell_area $build/place/$level.def] / $core_area}]
if {$level eq "xpc_tile"} {
    check [expr {abs($sized - 52.0) <= 0.5}] [format "utilization %.1f%% with scan flops and taps, target 52%%" $sized]
}
puts [format "note: %.1f%% of the core after placement" $placed]

# keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set overlaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set outline [$macro getBBox]
        if {[$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax] \
            && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            incr overlaps
        }
    }
}
check [expr {$overlaps == 0}] "no cell stands on a macro ($overlaps found)"

# pin sides and lane order
proc lane_span {names} {
    global block
    set xs {}
    foreach name $names {
        set box [pin_box [$block findBTerm $name]]
        lappend xs [$box xMin]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

proc lane_names {data alarm lane} {
    set names {}
    for {set bit 0} {$bit < 50} {incr bit} {
        lappend names "$data\[[expr {50 * $lane + $bit}]\]"
    }
    lappend names "$alarm\[$lane\]"
}

set misplaced {}
if {$level eq "xpc_tile"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [pin_side $bterm] ne "bottom"} {
            lappend misplaced [$bterm getName]
        }
    }
    check [expr {[llength $misplaced] == 0}] "every signal pin on the south edge ([llength $misplaced] elsewhere)"
    set lanes 8
    set data in_data
    set alarm out_xalarm
} else {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match instr_* $name] || [string match xalarm* $name]} {
            set side bottom
        } elseif {[string match ahb_* $name] || [string match scan_* $name] || $name in {test_mode scan_en}} {
            set side left
        } else {
            continue
        }
        if {[pin_side $bterm] ne $side} {
            lappend misplaced $name
        }
    }
    check [expr {[llength $misplaced] == 0}] \
        "instruction and X-alarm pins on the south edge, host and test pins on the west edge ([llength $misplaced] elsewhere)"
    set lanes 64
    set data instr_data
    set alarm xalarm
}
set previous -1
set disordered {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [lane_span [lane_names $data $alarm $lane]] west east
    if {$west <= $previous} {
        lappend disordered $lane
    }
    set previous $east
}
check [expr {[llength $disordered] == 0}] "lanes in order from the west, lane 0 first ([llength $disordered] out of order)"

# macros of the top
if {$level eq "xpc_top"} {
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [macros_of fakeram7_2048x39]]
    set orientations {}
    foreach bank $banks {
        lappend orientations [$bank getOrient]
    }
    check [expr {$orientations eq {R0 MY R0 MY}}] \
        "banks west to east $orientations, two back-to-back pairs with the pins facing the channels"
    set log [lindex [macros_of fakeram_256x64] 0]
    check [expr {[$log getOrient] in {R0 MX}}] "log upright with its pins facing west ([$log getOrient])"

    set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [macros_of xpc_tile]]
    set rows [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
    set wrong {}
    foreach tile $tiles {
        set row [expr {[lsearch $rows [[$tile getBBox] yMin]] + 1}]
        set expected [expr {$row == 3 ? "MX" : "R0"}]
        if {[$tile getOrient] ne $expected} {
            lappend wrong "[$tile getName] [$tile getOrient]"
        }
    }
    check [expr {[llength $rows] == 4 && [llength $wrong] == 0}] \
        "tiles in four rows, row 3 mirrored ([llength $rows] rows, wrong: $wrong)"

    # Each macro side looks for the nearest macro or die edge that faces it.
    set channel_max 12.0
    set widest 0.0
    set wide {}
    foreach macro $macros {
        set box [$macro getBBox]
        set gap(left) [expr {[$box xMin] - [$die xMin]}]
        set gap(right) [expr {[$die xMax] - [$box xMax]}]
        set gap(bottom) [expr {[$box yMin] - [$die yMin]}]
        set gap(top) [expr {[$die yMax] - [$box yMax]}]
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            set facing [$other getBBox]
            if {[$facing yMax] > [$box yMin] && [$facing yMin] < [$box yMax]} {
                if {[$facing xMin] >= [$box xMax]} {
                    set gap(right) [expr {min($gap(right), [$facing xMin] - [$box xMax])}]
                }
                if {[$facing xMax] <= [$box xMin]} {
                    set gap(left) [expr {min($gap(left), [$box xMin] - [$facing xMax])}]
                }
            }
            if {[$facing xMax] > [$box xMin] && [$facing xMin] < [$box xMax]} {
                if {[$facing yMin] >= [$box yMax]} {
                    set gap(top) [expr {min($gap(top), [$facing yMin] - [$box yMax])}]
                }
                if {[$facing yMax] <= [$box yMin]} {
                    set gap(bottom) [expr {min($gap(bottom), [$box yMin] - [$facing yMax])}]
                }
            }
        }
        foreach side {left right bottom top} {
            set width [expr {$gap($side) / $dbu}]
            set widest [expr {max($widest, $width)}]
            if {$width > $channel_max} {
                lappend wide "[$macro getName] $side [microns $gap($side)]"
            }
        }
    }
    check [expr {[llength $wide] == 0}] [format "channels at most %.0f um, widest %.2f um %s" $channel_max $widest $wide]
}

# scan chains
proc is_buffer {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

# Ports and pins that a net feeds, through buffers and inverters that
# repair may have put in.
proc sinks {net} {
    set ports {}
    set pins {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    list $ports $pins
}

# Follows a chain from a net to the port scan_out[chain]; returns its flops.
proc trace_chain {net chain} {
    set flops {}
    while {1} {
        lassign [sinks $net] ports pins
        set scan_inputs {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend scan_inputs $pin
            }
        }
        set reached_port [expr {"scan_out\[$chain\]" in $ports}]
        if {[llength $scan_inputs] == 0 && $reached_port} {
            return $flops
        }
        if {[llength $scan_inputs] != 1 || $reached_port} {
            error "chain $chain forks or stops after [llength $flops] flops"
        }
        set flop [[lindex $scan_inputs 0] getInst]
        if {$flop in $flops} {
            error "chain $chain loops"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "chain $chain stops at [$flop getName]"
        }
    }
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![matches_any [$inst getName] $scan_exclude]} {
        lappend plain [$inst getName]
    }
}
check [expr {[llength $plain] == 0}] "every flop is a scan flop but the excluded ones ([llength $plain] others)"

set lengths {}
set stray_inputs {}
set on_chains 0
set bad_ends {}
set trace_errors {}
if {$level eq "xpc_tile"} {
    set chains 4
    set quarters {}
} else {
    set chains 32
    set quarters [split [string trim [read [open [file dirname $build]/xpc_tile/place/chains.txt]]] \n]
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$level eq "xpc_tile"} {
        set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set quarter 0
    } else {
        set tile [$block findInst "u_tile[expr {$chain / 4}]"]
        set tile_in [$tile findITerm "scan_in\[[expr {$chain % 4}]\]"]
        set port_sinks [lindex [sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]] 1]
        if {[llength $port_sinks] != 1 || [lindex $port_sinks 0] ne $tile_in} {
            lappend stray_inputs $chain
        }
        set head [[$tile findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]
        set quarter [lindex $quarters [expr {$chain % 4}]]
    }
    if {[catch {trace_chain $head $chain} flops]} {
        lappend trace_errors $flops
        continue
    }
    incr on_chains [llength $flops]
    lappend lengths [expr {$quarter + [llength $flops]}]
    if {[llength $flops] > 0 && [matches_any [[lindex $flops end] getName] $sync_first_stage]} {
        lappend bad_ends $chain
    }
}
if {$level eq "xpc_top"} {
    check [expr {[llength $stray_inputs] == 0}] "scan_in\[c\] reaches scan_in\[c % 4\] of tile c / 4 alone ($stray_inputs)"
}
check [expr {[llength $trace_errors] == 0}] "every chain runs from its scan_in to its scan_out [join $trace_errors {; }]"
check [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on the chains"
check [expr {[llength $bad_ends] == 0}] "no chain ends on a synchronizer's first stage ($bad_ends)"
if {[llength $lengths] == $chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check [expr {$longest - $shortest <= 0.05 * $longest}] "$chains chains of $shortest to $longest flops, within 5%"
} else {
    check 0 "[llength $lengths] of $chains chains traced"
}
if {$level eq "xpc_tile"} {
    set record [open $build/place/chains.txt w]
    puts $record [join $lengths \n]
    close $record
}

# scan enable tree and the clock gates' test pins
set reached 0
set widest_fanout 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[llength [$net getITerms]] > $widest_fanout} {
        set widest_fanout [llength [$net getITerms]]
        set widest_net [$net getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [$inst getMaster]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
}
set enables 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || ($level eq "xpc_tile" && [string match ICG* $name])} {
        incr enables
    }
}
check [expr {$reached >= $enables}] "scan_en reaches $reached test pins of $enables flops and clock gates"
# A flat scan_en puts every test pin on one net. In a tree each net takes a
# small share, however densely a leaf's registers are packed.
check [expr {$widest_fanout <= 0.05 * $enables}] \
    "scan_en is buffered as a tree, at most $widest_fanout of $enables pins on one net ($widest_net)"

if {$failed > 0} {
    puts "$failed checks failed"
    exit 1
}
puts "all checks passed"
