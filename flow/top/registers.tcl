source flow/setup.tcl
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_x {name} {
    global block
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# rows of the south strip, and what the taps already hold
set strip_top [[[$block findInst u_tile0] getBBox] yMin]
set rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $strip_top} {
        lappend rows $row
    }
}
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
foreach row $rows {
    set taken($row) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach row $rows {
        set span [$row getBBox]
        if {[$box yMin] < [$span yMax] && [$box yMax] > [$span yMin]} {
            lappend taken($row) [list [$box xMin] [$box xMax]]
        }
    }
}

# First site at or after x in the row where a cell of this width fits.
proc free_site {row x width} {
    global taken block
    set span [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$span xMin]
    set x [expr {$origin + int(ceil(double(max($x, $origin) - $origin) / $site)) * $site}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach stretch $taken($row) {
            lassign $stretch left right
            if {$x < $right && $x + $width > $left} {
                set x [expr {$origin + int(ceil(double($right - $origin) / $site)) * $site}]
                set moved 1
            }
        }
    }
    if {$x + $width > [$span xMax]} {
        error "no room left in the row at [expr {[$span yMin] / double([$block getDefUnits])}] um"
    }
    return $x
}

# Registers of one group go round the lowest rows in the order of their
# pins, each as near above its pin as the row allows.
proc place_group {names} {
    global block rows taken dbu port_register
    set group {}
    foreach {register pin} $names {
        if {![info exists port_register($register)]} {
            error "no register $register"
        }
        lappend group [list $port_register($register) [pin_x $pin]]
    }
    set group [lsort -integer -index 1 $group]
    set width [[[lindex $group 0 0] getMaster] getWidth]
    set first [lindex $group 0 1]
    set last [lindex $group end 1]
    set span [expr {$last - $first + $width}]
    set count [expr {min([llength $rows], int(ceil(double([llength $group]) * $width / $span)) + 2)}]
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        set cursor($row) 0
    }

    # Pins near the core's edge would leave their registers overhanging
    # the row, so the group's pin range maps onto the row that it can use.
    set row_end [[[lindex $rows 0] getBBox] xMax]
    set left [expr {$first - $width / 2}]
    set right [expr {min($last - $width / 2, $row_end - $width - 2 * $dbu)}]
    set scale [expr {$last > $first ? double($right - $left) / ($last - $first) : 0.0}]

    set index 0
    foreach entry $group {
        lassign $entry inst x
        set row [lindex $rows [expr {$index % $count}]]
        set x [expr {int($left + ($x - $first) * $scale)}]
        set x [free_site $row [expr {max($cursor($row), $x)}] [[$inst getMaster] getWidth]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend taken($row) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        set cursor($row) [expr {$x + [[$inst getMaster] getWidth]}]
        incr index
    }
    return $count
}

# port registers, by their names in the netlist
foreach inst [$block getInsts] {
    if {[regexp {^u_ports\.([a-z_]+)(\\?\[([0-9]+)\\?\])?\$} [$inst getName] -> register - bit]} {
        set port_register($register$bit) $inst
    }
}

# port registers above their pins
# The P stage and the X-alarm registers stand in the south strip in lane
# order, so that each bit runs straight up from its pin and on north to its
# tile, and the strip keeps no sideways traffic of the bundle.
set registers {}
foreach {first last} {0 31 32 63} {
    set names {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        for {set bit [expr {50 * $lane}]} {$bit < 50 * $lane + 50} {incr bit} {
            lappend names bundle_data$bit "instr_data\[$bit\]"
        }
        lappend names xalarm$lane "xalarm\[$lane\]"
    }
    set used [place_group $names]
    puts "registers: lanes $first to $last in $used rows"
    lappend registers {*}[dict keys $names]
}
set names [list bundle_valid instr_valid]
for {set bit 0} {$bit < 7} {incr bit} {
    lappend names bundle_step$bit "instr_step\[$bit\]"
}
place_group $names
lappend registers {*}[dict keys $names]

# They stay where they are through placement and its repairs.
foreach register $registers {
    $port_register($register) setDoNotTouch 1
}
puts "registers: [llength $registers] port registers placed"

save_stage registers
