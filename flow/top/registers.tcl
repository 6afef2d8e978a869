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
set spine_b_bottom [[[$block findInst u_tile2] getBBox] yMax]
set spine_b_top [[[$block findInst u_tile3] getBBox] yMin]
set rows {}
set spine_rows {}
set spine_b_rows {}
foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] <= $strip_top} {
        lappend rows $row
    } elseif {[$span yMin] >= $spine_bottom && [$span yMax] <= $spine_top} {
        lappend spine_rows $row
    } elseif {[$span yMin] >= $spine_b_bottom && [$span yMax] <= $spine_b_top} {
        lappend spine_b_rows $row
    }
}
set by_height {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
set rows [lsort -command $by_height $rows]
set spine_rows [lsort -command $by_height $spine_rows]
set spine_b_rows [lsort -command $by_height $spine_b_rows]
set all_rows [concat $rows $spine_rows $spine_b_rows]
foreach row $all_rows {
    set taken($row) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach row $all_rows {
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
    if {$driver eq "NULL" || $driver eq "" || [$driver findITerm A] eq "NULL"} {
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

# A port's cells stand under the tile pin that its register feeds, so that
# the wire from the inverter runs straight up over the tiles, and the
# sideways step from the lane order at the edge to the tile's pin order is
# taken in the south strip, by the wire from the port pin. Ports that feed no
# tile stand at their own pin.
proc slot_x {register pin} {
    set loads [lmap iterm [[[[output_inverter $register] findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isBlock]} {
        set box [[lindex $loads 0] getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    pin_x $pin
}

# Each port's cells stand side by side as near their place as the rows
# allow, in the order of those places. Of the rows that come within a
# quarter micron of the nearest fit, the emptiest takes them, so that the
# rows fill alike and the clock tree finds room. A port's cells in the strip
# keep a gap of one delay cell after them, where the hold repair can pad its
# input beside them instead of a few microns away.
proc place_group {names candidates parts} {
    global dbu port_register
    set group {}
    foreach {register pin} $names {
        if {![info exists port_register($register)]} {
            error "no register $register"
        }
        lappend group [list $port_register($register) [slot_x $port_register($register) $pin]]
    }
    set tolerance [expr {round(0.25 * $dbu)}]
    foreach row $candidates {
        set filled($row) 0
    }
    foreach entry [lsort -integer -index 1 $group] {
        lassign $entry register target
        set cells [port_cells $register $parts]
        set slot 0
        foreach cell $cells {
            incr slot [[$cell getMaster] getWidth]
        }
        if {"buffer" in $parts} {
            incr slot $::hold_gap
        }
        set options {}
        foreach row $candidates {
            if {[catch {free_site $row [expr {$target - $slot / 2}] $slot} site]} {
                continue
            }
            lappend options [list $row $site [expr {abs($site + $slot / 2 - $target)}]]
        }
        if {[llength $options] == 0} {
            error "no room for [$register getName] near x = [expr {$target / double($dbu)}] um"
        }
        set nearest [lindex [lsort -integer -index 2 $options] 0 2]
        set best ""
        foreach option $options {
            lassign $option row site offset
            if {$offset <= $nearest + $tolerance && ($best eq "" || $filled($row) < $filled([lindex $best 0]))} {
                set best $option
            }
        }
        lassign $best row x
        foreach cell $cells {
            place_cell $cell $row $x
            incr x [[$cell getMaster] getWidth]
        }
        incr filled($row) $slot
    }
    llength [lmap row $candidates {expr {$filled($row) > 0 ? $row : [continue]}}]
}

set hold_gap [[[ord::get_db] findMaster [lindex $hold_cells end]] getWidth]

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

# The input buffer drives the wire up to its register, the inverter the
# wire into its tile, so their sizes follow the tile's row.
foreach register [array names port_register] {
    set inverter [output_inverter $port_register($register)]
    set row 1
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[regexp {^u_tile([0-7])$} [[$iterm getInst] getName] -> tile]} {
            set row [expr {$tile % 4 + 1}]
        }
    }
    $inverter swapMaster [[ord::get_db] findMaster [lindex $port_inverters [expr {$row - 1}]]]
    set buffer [port_buffer $port_register($register)]
    if {$buffer ne ""} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $port_buffers [expr {$row - 1}]]]
    }
}

# Further cells that the floorplan places next to free sites.
proc place_near {inst row x} {
    place_cell $inst $row [free_site $row $x [[$inst getMaster] getWidth]]
}

# broadcast spine
# The spine register and its copies are kept once for each tile column. The
# spine register bits of a lane stand in the channel of the tile row that
# makes the lane (the south strip for row 1, spine A for row 2, spine B for
# rows 3 and 4), each at the x of the lane's broadcast pin in its own column,
# so that the result crosses the middle of the die once, along that channel,
# and the copies of each column are reached straight across the tiles on M7.
# Each copy stands within 10 um of its tile's pin, which keeps the 16 copies
# of a lane slot in two rows. The copies for row 1 stand in spine A and drive
# their tile's pins across it, because the south strip has no room for them
# beside the port registers. The repairs may size these registers but not
# move them.
proc pin_center_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc place_beside {inst candidates x} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $candidates {
        if {[catch {free_site $row [expr {$x - $width / 2}] $width} site]} {
            continue
        }
        set offset [expr {$site + $width / 2 - $x}]
        if {$best eq "" || $offset < [lindex $best 1]} {
            set best [list $row $offset $site]
        }
        if {$offset < 10 * $::dbu} {
            break
        }
    }
    if {$best eq ""} {
        error "no room for [$inst getName] near x = [expr {$x / double($::dbu)}] um"
    }
    lassign $best row offset site
    place_cell $inst $row $site
    $inst setPlacementStatus FIRM
}

# Spine B rows go from its middle outwards, since its copies feed the tiles
# on both of its sides.
set middle [expr {[llength $spine_b_rows] / 2}]
set spine_b_order {}
for {set offset 0} {$offset <= $middle} {incr offset} {
    foreach index [list [expr {$middle + $offset}] [expr {$middle - $offset - 1}]] {
        if {$index >= 0 && $index < [llength $spine_b_rows]} {
            lappend spine_b_order [lindex $spine_b_rows $index]
        }
    }
}
set spine_rows_of(1) [lreverse $rows]
set spine_rows_of(2) [lreverse $spine_rows]
set spine_rows_of(3) $spine_b_order
set spine_rows_of(4) $spine_b_order
set copy_rows_of(1) $spine_rows
set copy_rows_of(2) [lreverse $spine_rows]
set copy_rows_of(3) $spine_b_order
set copy_row {south 1 spine_a 2 spine_b 3}

set spine_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^u_spine\.([a-z_]+)\\?\[([0-9]+)\\?\]\$} [$inst getName] -> copy bit]} {
        continue
    }
    set lane [expr {$bit / 2}]
    if {[regexp {^spine_(west|east)$} $copy -> side]} {
        set row [expr {$lane % 4 + 1}]
        set tile [$block findInst "u_tile[expr {4 * ($side eq "east") + $row - 1}]"]
        set candidates $spine_rows_of($row)
    } elseif {[regexp {^(south|spine_a|spine_b)_(west|east)$} $copy -> channel side]} {
        set row [dict get $copy_row $channel]
        set tile [$block findInst "u_tile[expr {4 * ($side eq "east") + $row - 1}]"]
        set candidates $copy_rows_of($row)
    } else {
        error "unknown broadcast register [$inst getName]"
    }
    place_beside $inst $candidates [pin_center_x $tile "in_bcast\[$bit\]"]
    incr spine_cells
}
if {$spine_cells != 8 * 128} {
    error "found $spine_cells broadcast registers, not [expr {8 * 128}]"
}
puts "registers: $spine_cells broadcast registers placed beside the tile pins"

# Each spine register bit drives its column's three copies through an
# inverter. Left to the placer, the inverter and its repair buffers went to
# the bank-to-tile channel or the gap between the columns, the only places
# between the spines, and the wire came back along the spines. The inverter
# stands beside its register instead and its wire runs straight across the
# tiles on M7, held without buffers like the wires into the tiles.
set spine_inverters 0
foreach inst [$block getInsts] {
    if {![regexp {^u_spine\.spine_(west|east)\\?\[} [$inst getName]]} {
        continue
    }
    set inverter [output_inverter $inst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "[$inst getName] drives [[$inverter getMaster] getName], not an inverter"
    }
    set wire [[$inverter findITerm Y] getNet]
    foreach iterm [$wire getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^u_spine\.(south|spine_a|spine_b)_} [[$iterm getInst] getName]]} {
            error "[$wire getName] feeds [[$iterm getInst] getName], not a broadcast copy"
        }
    }
    $inverter swapMaster [[ord::get_db] findMaster $spine_inverter]
    set row ""
    foreach candidate $all_rows {
        if {[[$candidate getBBox] yMin] == [lindex [$inst getLocation] 1]} {
            set row $candidate
        }
    }
    place_near $inverter $row [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth]}]
    $inverter setDoNotTouch 1
    $wire setDoNotTouch 1
    incr spine_inverters
}
puts "registers: $spine_inverters spine inverters placed beside their registers"

# port registers
# The P stage and the X-alarm registers of row 1 stand in the south strip,
# under the tile pins that they feed. The registers of rows 2 to 4 stand in
# the channel that their tile faces, spine A for row 2 and spine B for rows 3
# and 4, under their tile pins, with their input buffers in the strip at the
# same place. The strip could not hold every port with its buffer and
# inverter and still leave the clock tree and the hold cells room beside the
# registers, and the wire up to a spine gives the input part of the delay
# that its hold needs. The sideways step from the lane order at the edge to
# the tile's pin order is taken in the strip, by the wire from the port pin.
# Each group spreads over the rows of its channel that the broadcast
# registers left open.
proc open_rows {candidates} {
    global taken
    set open {}
    foreach row $candidates {
        set span [$row getBBox]
        set used 0
        foreach stretch $taken($row) {
            lassign $stretch left right
            incr used [expr {max(0, min($right, [$span xMax]) - max($left, [$span xMin]))}]
        }
        if {$used < 0.03 * [$span dx]} {
            lappend open $row
        }
    }
    return $open
}
set channel_rows(1) [open_rows $rows]
set channel_rows(2) [open_rows $spine_rows]
set channel_rows(3) [open_rows $spine_b_rows]
set registers {}
foreach {first last} {0 31 32 63} {
    foreach channel {1 2 3} {
        set lane_names($channel) {}
    }
    set alarm_names {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        set channel [expr {min($lane % 4 + 1, 3)}]
        for {set bit [expr {50 * $lane}]} {$bit < 50 * $lane + 50} {incr bit} {
            lappend lane_names($channel) bundle_data$bit "instr_data\[$bit\]"
        }
        lappend alarm_names xalarm$lane "xalarm\[$lane\]"
    }
    set used [place_group $lane_names(1) $channel_rows(1) {buffer register}]
    foreach channel {2 3} {
        place_group $lane_names($channel) $channel_rows(1) {buffer}
        set channel_used($channel) [place_group $lane_names($channel) $channel_rows($channel) {register}]
    }

    # The alarm registers stand at their own pins, which reach past the tile
    # pins at the column's ends, so they are placed apart from the bits
    # above, whose spread follows the tile pins.
    place_group $alarm_names $channel_rows(1) {register}
    puts "registers: lanes $first to $last in $used rows of the strip, $channel_used(2) of spine A and $channel_used(3) of spine B"
    foreach channel {1 2 3} {
        lappend registers {*}[dict keys $lane_names($channel)]
        lappend lane_names_all($channel) {*}$lane_names($channel)
    }
    lappend registers {*}[dict keys $alarm_names]
}
set names [list bundle_valid instr_valid]
for {set bit 0} {$bit < 7} {incr bit} {
    lappend names bundle_step$bit "instr_step\[$bit\]"
}
place_group $names $channel_rows(1) {buffer register}
lappend registers {*}[dict keys $names]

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

# The wire from a row-3 or row-4 port buffer to its register in spine B
# crosses two tile rows, where no buffer can stand, so it is held too. Its
# input is padded for hold on the port's own net, in the strip.
set held_wires 0
foreach {register pin} $lane_names_all(3) {
    [[[port_buffer $port_register($register)] findITerm Y] getNet] setDoNotTouch 1
    incr held_wires
}
puts "registers: $held_wires wires up to spine B left without buffers"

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
