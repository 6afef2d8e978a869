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

proc span {inst axis} {
    global dbu
    set box [$inst getBBox]
    if {$axis eq "x"} {
        list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    } else {
        list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
}

# Spreads the pins evenly from first to last along an edge, cycling the layers.
proc spread {names edge first last layers} {
    global placed
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set position [expr {$count > 1 ? $first + $index * $step : ($first + $last) / 2.0}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$edge eq "bottom"} {
            place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
        }
        lappend placed $name
        incr index
    }
}

# The tile pin that an instruction bit reaches through its port register
# and the register's inverter.
proc tile_pin_x {name} {
    global block dbu
    set net [[$block findBTerm $name] getNet]
    foreach step {D Y} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [$next isBlock]} {
            return ""
        }
        set net [[lindex [lmap iterm [$next getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return ""
}

proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

set placed {}
set tile(0) [$block findInst u_tile0]
set tile(4) [$block findInst u_tile4]

# south edge, lane order
# Lane l of each column lies under the column in its row-1 place, lane 0 at
# the west end, with its 50 bundle bits and its alarm together. The step,
# the valid bit, the core clock and its reset lie between the columns.
# Each lane's bits lie in a quarter of its group of four while the tile
# spreads them over most of its lane slot, so every bit steps sideways
# between its pin and its tile pin. The column's pins then move by the
# median of those steps, which makes their sum the least that a shift can.
set south_layers {M3 M5 M7}
foreach {column first_lane} {0 0 4 32} {
    set names {}
    for {set lane $first_lane} {$lane < $first_lane + 32} {incr lane} {
        lappend names {*}[bits instr_data [expr {50 * $lane}] [expr {50 * $lane + 49}]] "xalarm\[$lane\]"
    }
    lassign [span $tile($column) x] west east
    set first [expr {$west + 0.2}]
    set last [expr {$east - 0.2}]
    set steps {}
    set index 0
    foreach name $names {
        set target [tile_pin_x $name]
        if {$target ne ""} {
            lappend steps [expr {$target - ($first + $index * ($last - $first) / ([llength $names] - 1))}]
        }
        incr index
    }
    set shift [median $steps]
    set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set shift [expr {min($shift, $die_east - 1.0 - $last)}]
    puts [format "pins: column %d moves %.2f um east, median of %d steps" [expr {$column / 4}] $shift [llength $steps]]
    spread $names bottom [expr {$first + $shift}] [expr {$last + $shift}] $south_layers
    set column_pins($column) [list [expr {$first + $shift}] [expr {$last + $shift}]]
}
spread [list instr_valid {*}[bits instr_step 0 6] core_rst_n core_clk] bottom \
    [expr {[lindex $column_pins(0) 1] + 1.0}] [expr {[lindex $column_pins(4) 0] - 1.0}] $south_layers

# west edge
# Each row's scan pins lie beside that row, with its shift clock. The host
# pins take the middle of the edge.
set west_layers {M4 M6}
proc scan_pins {row} {
    set names [list "scan_clk[expr {$row - 1}]"]
    foreach tile [list [expr {$row - 1}] [expr {$row + 3}]] {
        for {set quarter 0} {$quarter < 4} {incr quarter} {
            set chain [expr {4 * $tile + $quarter}]
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    return $names
}
set host [list fabric_clk fabric_rst_n ahb_hsel ahb_hwrite ahb_hready \
    {*}[bits ahb_htrans 0 1] {*}[bits ahb_hsize 0 2] {*}[bits ahb_haddr 0 16] \
    {*}[bits ahb_hwdata 0 31] ahb_hreadyout ahb_hresp {*}[bits ahb_hrdata 0 31]]

lassign [span [$block findInst u_tile0] y] row1_bottom row1_top
lassign [span [$block findInst u_tile1] y] row2_bottom row2_top
lassign [span [$block findInst u_tile2] y] row3_bottom row3_top
lassign [span [$block findInst u_tile3] y] row4_bottom row4_top
spread [list test_mode scan_en {*}[scan_pins 1]] left [expr {$row1_bottom + 1.0}] [expr {$row1_top - 1.0}] $west_layers
spread [scan_pins 2] left [expr {$row2_bottom + 1.0}] [expr {($row2_bottom + $row2_top) / 2.0}] $west_layers
spread $host left [expr {($row2_bottom + $row2_top) / 2.0 + 1.0}] [expr {($row3_bottom + $row3_top) / 2.0 - 1.0}] $west_layers
spread [scan_pins 3] left [expr {($row3_bottom + $row3_top) / 2.0}] [expr {$row3_top - 1.0}] $west_layers
spread [scan_pins 4] left [expr {$row4_bottom + 1.0}] [expr {$row4_top - 1.0}] $west_layers

# every port placed, none twice
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
foreach name $ports {
    if {$name ni $placed} {
        error "port $name has no place on the edges"
    }
}
if {[llength [lsort -unique $placed]] != [llength $placed] || [llength $placed] != [llength $ports]} {
    error "the pin lists name a port twice or name one that the top does not have"
}

save_stage pins
