source flow/setup.tcl
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_x {name} {
    global block
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# rows of the south strip and of spine A, and what the taps already hold
set strip_top [[[$block findInst u_tile0] getBBox] yMin]
set spine_bottom [[[$block findInst u_tile0] getBBox] yMax]
set spine_top [[[$block findInst u_tile1] getBBox] yMin]
set channel_x [expr {([[[$block findInst u_tile1] getBBox] xMax] + [[[$block findInst u_tile5] getBBox] xMin]) / 2}]
set rows {}
set spine_rows {}
foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] <= $strip_top} {
        lappend rows $row
    } elseif {[$span yMin] >= $spine_bottom && [$span yMax] <= $spine_top} {
        lappend spine_rows $row
    }
}
set by_height {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
set rows [lsort -command $by_height $rows]
set spine_rows [lsort -command $by_height $spine_rows]
foreach row [concat $rows $spine_rows] {
    set taken($row) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach row [concat $rows $spine_rows] {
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

# A port register holds its bit in true polarity behind an inverter, which
# stands right beside it.
proc output_inverter {register} {
    foreach iterm [[[$register findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$register getName] drives no inverter"
}

# The input buffer of a register's port, where its pin drives one.
proc port_buffer {register} {
    set net [[$register findITerm D] getNet]
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver eq "" || [[$driver getMaster] getName] ne $::input_buffer} {
        return ""
    }
    if {[llength [[[$driver findITerm A] getNet] getBTerms]] == 0} {
        return ""
    }
    return $driver
}

proc place_cell {inst row x} {
    global taken
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken($row) [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# The cells of one port that stand together: its input buffer, its
# register and its inverter, or a part of them.
proc port_cells {register parts} {
    set cells {}
    if {"buffer" in $parts} {
        lappend cells [port_buffer $register]
    }
    if {"register" in $parts} {
        lappend cells $register [output_inverter $register]
    }
    lsearch -all -inline -not $cells {}
}

# The ports of one group go round the lowest of the given rows in the order
# of their pins, their cells side by side, as near above each pin as the row
# allows. Spread gives the least number of rows to go round.
proc place_group {names candidates parts {spread 0}} {
    global block taken dbu port_register
    set group {}
    foreach {register pin} $names {
        if {![info exists port_register($register)]} {
            error "no register $register"
        }
        lappend group [list $port_register($register) [pin_x $pin]]
    }
    set group [lsort -integer -index 1 $group]
    set width 0
    foreach inst [port_cells [lindex $group 0 0] $parts] {
        incr width [[$inst getMaster] getWidth]
    }
    set first [lindex $group 0 1]
    set last [lindex $group end 1]
    set span [expr {$last - $first + $width}]

    # rows that reach over the whole group
    set group_rows {}
    foreach row $candidates {
        set box [$row getBBox]
        if {[$box xMin] <= $first && [$box xMax] >= $last} {
            lappend group_rows $row
        }
    }
    set count [expr {min([llength $group_rows], max($spread, int(ceil(double([llength $group]) * $width / $span)) + 4))}]

    # Pins near the core's edge would leave their registers overhanging
    # the row, so the group's pin range maps onto the row that it can use.
    # Each row takes every count-th register and spreads its share evenly
    # over that range, so that the rows fill alike.
    set row_end [[[lindex $group_rows 0] getBBox] xMax]
    set left [expr {max([[[lindex $group_rows 0] getBBox] xMin], $first - $width / 2)}]
    set right [expr {min($last - $width / 2, $row_end - $width - 2 * $dbu)}]
    set index 0
    foreach entry $group {
        lappend members([expr {$index % $count}]) [lindex $entry 0]
        incr index
    }
    for {set index 0} {$index < $count} {incr index} {
        set row [lindex $group_rows $index]
        set share [llength $members($index)]
        set pitch [expr {$share > 1 ? double($right - $left) / ($share - 1) : 0.0}]
        set cursor 0
        set position 0
        foreach inst $members($index) {
            set cells [port_cells $inst $parts]
            set slot 0
            foreach cell $cells {
                incr slot [[$cell getMaster] getWidth]
            }
            set x [free_site $row [expr {max($cursor, int($left + $position * $pitch))}] $slot]
            foreach cell $cells {
                place_cell $cell $row $x
                incr x [[$cell getMaster] getWidth]
            }
            set cursor $x
            incr position
        }
    }
    return $count
}

# input buffers
# Every input port but the clocks and the constant test pins gets its buffer
# here, so that those of the instruction pins can stand beside their
# registers. Their hold padding is the buffer's own delay.
load_timing
buffer_ports -inputs -buffer_cell $input_buffer

# port registers, by their names in the netlist
foreach inst [$block getInsts] {
    if {[regexp {^u_ports\.([a-z_]+)(\\?\[([0-9]+)\\?\])?\$} [$inst getName] -> register - bit]} {
        set port_register($register$bit) $inst
    }
}

# Each inverter drives its wire into a tile alone, over up to 140 um of M7,
# so its size follows its tile's row.
foreach register [array names port_register] {
    set inverter [output_inverter $port_register($register)]
    set size [lindex $port_inverters 0]
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[regexp {^u_tile([0-7])$} [[$iterm getInst] getName] -> tile]} {
            set size [lindex $port_inverters [expr {$tile % 4}]]
        }
    }
    $inverter swapMaster [[ord::get_db] findMaster $size]
}

# port registers above their pins
# The P stage and the X-alarm registers stand in the south strip in lane
# order, so that each bit runs straight up from its pin and on north to its
# tile, and the strip keeps no sideways traffic of the bundle. The registers
# of the row-2 lanes stand in spine A under their tile instead, because the
# strip cannot hold all 3,272 registers with their buffers and inverters and
# still leave room for the clock tree. Their input buffers stay at the pins.
set registers {}
foreach {first last} {0 31 32 63} {
    set strip_names {}
    set spine_names {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        for {set bit [expr {50 * $lane}]} {$bit < 50 * $lane + 50} {incr bit} {
            if {$lane % 4 == 1} {
                lappend spine_names bundle_data$bit "instr_data\[$bit\]"
            } else {
                lappend strip_names bundle_data$bit "instr_data\[$bit\]"
            }
        }
        lappend strip_names xalarm$lane "xalarm\[$lane\]"
    }
    set used [place_group $strip_names $rows {buffer register}]
    place_group $spine_names $rows {buffer} [llength $rows]
    set spine_used [place_group $spine_names $spine_rows {register}]
    puts "registers: lanes $first to $last in $used rows of the strip and $spine_used rows of spine A"
    lappend registers {*}[dict keys $strip_names] {*}[dict keys $spine_names]
}
set names [list bundle_valid instr_valid]
for {set bit 0} {$bit < 7} {incr bit} {
    lappend names bundle_step$bit "instr_step\[$bit\]"
}
place_group $names $rows {buffer register}
lappend registers {*}[dict keys $names]

# Further cells that the floorplan places next to free sites.
proc place_near {inst row x} {
    place_cell $inst $row [free_site $row $x [[$inst getMaster] getWidth]]
}
set placed_cells {}

# wires into the tiles
# The wire from a port register's inverter into a tile runs straight north
# over the tiles on M7 without buffers, because buffers could stand only in
# the channels beside the column and would pull the wire sideways.
set held_wires 0
foreach register $registers {
    set inverter [output_inverter $port_register($register)]
    lappend placed_cells $inverter
    set wire [[$inverter findITerm Y] getNet]
    set loads {}
    foreach iterm [$wire getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getMTerm] getName]
        }
    }
    if {[llength $loads] == 1 && [string match in_data* [lindex $loads 0]] && [llength [$wire getBTerms]] == 0} {
        $wire setDoNotTouch 1
        incr held_wires
    }
}
puts "registers: $held_wires wires into the tiles left without buffers"

# clock group wrappers
# The group wrappers and the capture controller stand where spine A meets
# the channel between the tile columns, near the middle of the tree's loads
# and close to the core clock pin, so the tree starts there. Each takes a row
# of its own, from the middle of the spine outwards.
set crossing_rows {}
foreach row $spine_rows {
    if {[[$row getBBox] xMin] < $channel_x && [[$row getBBox] xMax] > $channel_x} {
        lappend crossing_rows $row
    }
}
set middle [expr {[llength $crossing_rows] / 2}]
set order {}
for {set offset 0} {$offset <= $middle} {incr offset} {
    foreach row [list [expr {$middle - $offset}] [expr {$middle + $offset + 1}]] {
        if {$row >= 0 && $row < [llength $crossing_rows]} {
            lappend order [lindex $crossing_rows $row]
        }
    }
}

# The shift clocks reach the wrappers over the die from the west edge. The
# functional mode holds them at 0, so the repairs before the tree would size
# them as data nets, and they are left alone until the tree is built.
# The host's wrapper stands there too, so that in shift the host registers
# take scan_clk0 as late as the rest of the top (on the west edge they took it
# 340 ps early).
set wrapper_cells {}
foreach wrapper {u_clock_group0 u_clock_group1 u_clock_group2 u_clock_group3 u_clock_fabric} {
    set func_gate [$block findInst "$wrapper.u_func_gate.u_icg"]
    set scan_gate [$block findInst "$wrapper.u_scan_gate.u_icg"]
    set cells [list $func_gate $scan_gate]
    foreach iterm [[[$func_gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    [[$scan_gate findITerm CLK] getNet] setDoNotTouch 1
    [[$scan_gate findITerm GCLK] getNet] setDoNotTouch 1
    lappend wrapper_cells $cells
}
set capture_cells {}
foreach inst [$block getInsts] {
    if {[string match u_capture.* [$inst getName]]} {
        lappend capture_cells [$inst getName]
    }
}
lappend wrapper_cells [lmap name [lsort $capture_cells] {$block findInst $name}]
foreach cells $wrapper_cells row $order {
    set x [expr {$channel_x - 2 * $dbu}]
    foreach inst $cells {
        if {$inst eq "NULL" || $inst eq ""} {
            error "a clock group wrapper lacks a cell"
        }
        place_near $inst $row $x
        set x [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]
        lappend placed_cells $inst
    }
}
puts "registers: [llength $wrapper_cells] clock wrappers placed at [expr {$channel_x / double($dbu)}] um"

# They stay where they are, and as they are, through placement and its
# repairs. So do the input buffers, which the hold repair may still pad.
foreach register $registers {
    $port_register($register) setDoNotTouch 1
}
foreach inst $placed_cells {
    $inst setDoNotTouch 1
}
foreach register $registers {
    set buffer [port_buffer $port_register($register)]
    if {$buffer ne ""} {
        $buffer setDoNotTouch 1
    }
}

puts "registers: [llength $registers] port registers and [llength $placed_cells] other cells placed"

save_stage registers
