source flow/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc bits {name first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# order along the south edge, west to east
# Events leave at the west end, towards the banks. Each lane's bundle bits,
# a share of the broadcast and its outputs sit in one slot in lane order,
# since the top's lanes of this tile run across its column in that order.
# Each quarter's chain starts and ends at its slot pair, and the step
# controls and the clock are at the middle.
set order [list out_ev_first {*}[bits out_ev_beat 0 5] {*}[bits out_drop 0 3]]
for {set quarter 0} {$quarter < 4} {incr quarter} {
    lappend order "scan_in\[$quarter\]"
    foreach lane [list [expr {2 * $quarter}] [expr {2 * $quarter + 1}]] {
        lappend order {*}[bits in_bcast [expr {16 * $lane}] [expr {16 * $lane + 15}]]
        lappend order {*}[bits in_data [expr {50 * $lane}] [expr {50 * $lane + 49}]]
        lappend order {*}[bits out_result [expr {2 * $lane}] [expr {2 * $lane + 1}]]
        lappend order "out_xalarm\[$lane\]"
    }
    lappend order "scan_out\[$quarter\]"
    if {$quarter == 1} {
        lappend order in_rearm in_valid {*}[bits in_step 0 6] rst_n clk test_mode scan_en
    }
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
foreach name $order {
    if {$name ni $ports} {
        error "pin order names $name, which the tile does not have"
    }
}
foreach name $ports {
    if {$name ni $order} {
        error "port $name has no place in the pin order"
    }
}
if {[llength [lsort -unique $order]] != [llength $order]} {
    error "pin order names a port twice"
}

# even spread, layers alternating
set pin_layers {M5 M3}
set corner_space 1.0
set die [$block getDieArea]
set first [expr {[$die xMin] / double($dbu) + $corner_space}]
set last [expr {[$die xMax] / double($dbu) - $corner_space}]
set step [expr {($last - $first) / ([llength $order] - 1)}]
puts [format "pins: %d on the south edge, %.3f um apart" [llength $order] $step]

set index 0
foreach name $order {
    set x [expr {$first + $index * $step}]
    set layer [lindex $pin_layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}

save_stage pins
