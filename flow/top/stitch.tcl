source flow/stitch.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc first_stage {inst} {
    global sync_first_stage
    foreach pattern $sync_first_stage {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# top flops in 32 pieces
# The free flops are ordered along a Hilbert curve over the die, so each run
# of them is compact, and cut into 32 runs of equal length. The port
# registers, which the floorplan fixed, are cut apart in the order of their
# pins, so that each hop runs to the next register beside it.
set chains 32
set order 10
set side [expr {max([$die dx], [$die dy])}]
set free {}
set fixed {}
foreach site [scan_flops $block] {
    lassign $site inst x y
    set cell_x [expr {int(double($x - [$die xMin]) / $side * (1 << $order))}]
    set cell_y [expr {int(double($y - [$die yMin]) / $side * (1 << $order))}]
    if {[$inst isDoNotTouch]} {
        lappend fixed [list $inst $x $y]
    } else {
        lappend free [list $inst $x $y [hilbert_index $order $cell_x $cell_y]]
    }
}
set free [lsort -integer -index 3 $free]

# chain tails
# Each chain ends on the free flop nearest its scan_out pin on the west edge,
# so that the last wire is short in every mode. A long hop between two flops
# is timed only in shift, at the shift period.
for {set chain 0} {$chain < $chains} {incr chain} {
    set port($chain) [$block findBTerm "scan_out\[$chain\]"]
    set to($chain) [centre_of [lindex [[lindex [$port($chain) getBPins] 0] getBoxes] 0]]
    set best ""
    set index 0
    foreach site $free {
        lassign $site inst x y
        if {![first_stage $inst]} {
            set cost [distance [list $x $y] $to($chain)]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $index $cost]
            }
        }
        incr index
    }
    set tail($chain) [lindex $free [lindex $best 0]]
    set free [lreplace $free [lindex $best 0] [lindex $best 0]]
}

# The port registers of each tile column run along the strip, then along
# spine A, then along spine B, in the order of their pins.
set middle [expr {([[[$block findInst u_tile0] getBBox] xMax] + [[[$block findInst u_tile4] getBBox] xMin]) / 2}]
set strip_top [[[$block findInst u_tile0] getBBox] yMin]
set spine_a_top [[[$block findInst u_tile1] getBBox] yMin]
set fixed [lmap site $fixed {
    lassign $site inst x y
    list $inst $x $y [expr {3 * ($x > $middle) + ($y > $strip_top) + ($y > $spine_a_top)}]
}]
set fixed [lsort -integer -index 3 [lsort -integer -index 1 $fixed]]
foreach kind {free fixed} {
    set count [llength [set $kind]]
    for {set piece 0} {$piece < $chains} {incr piece} {
        set ${kind}_pieces($piece) [lrange [set $kind] [expr {$piece * $count / $chains}] [expr {($piece + 1) * $count / $chains - 1}]]
    }
}

# chain ends
# Chain c runs from scan_in[c] through quarter c % 4 of tile c / 4, then a
# run of port registers and a run of free flops, to scan_out[c]. The port
# registers come first, because they cannot drive the wire to the west edge,
# and tile c / 4 takes the runs under its own column, in order.
for {set chain 0} {$chain < $chains} {incr chain} {
    set tile [$block findInst "u_tile[expr {$chain / 4}]"]
    set tile_out($chain) [$tile findITerm "scan_out\[[expr {$chain % 4}]\]"]
    set to($chain) [lrange $tail($chain) 1 2]
    set fixed_run($chain) [lmap site $fixed_pieces($chain) {lindex $site 0}]
    set from($chain) [lrange [lindex $fixed_pieces($chain) end] 1 2]
}

# Free runs go to chains by least wire, cheapest pairing first, and each run
# starts from its end nearer the last port register.
set costs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    for {set piece 0} {$piece < $chains} {incr piece} {
        set first [lrange [lindex $free_pieces($piece) 0] 1 2]
        set last [lrange [lindex $free_pieces($piece) end] 1 2]
        set forward [expr {[distance $from($chain) $first] + [distance $last $to($chain)]}]
        set backward [expr {[distance $from($chain) $last] + [distance $first $to($chain)]}]
        lappend costs [list $chain $piece [expr {min($forward, $backward)}] [expr {$backward < $forward}]]
    }
}
foreach entry [lsort -integer -index 2 $costs] {
    lassign $entry chain piece cost reverse
    if {[info exists taken_chain($chain)] || [info exists taken_piece($piece)]} {
        continue
    }
    set taken_chain($chain) $piece
    set taken_piece($piece) $chain
    set flops [lmap site $free_pieces($piece) {lindex $site 0}]
    if {$reverse} {
        set flops [lreverse $flops]
    }

    set flops [concat $fixed_run($chain) $flops [list [lindex $tail($chain) 0]]]
    stitch_chain $block [output_net $block $tile_out($chain)] $flops $port($chain)

    # The hop from the last port register to the free flops gets a buffer
    # of its own, which the repairs may size and extend, since they leave
    # the nets of the fixed registers alone.
    set scan_input [[lindex $flops [llength $fixed_run($chain)]] findITerm SI]
    set hop [odb::dbNet_create $block "scan_hop_net_$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_hop_buffer_$chain"]
    [$buffer findITerm A] connect [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $hop
    [$buffer findITerm Y] connect $hop
    puts [format "scan: chain %d takes %d top flops, %.0f um of hops to its ends" \
        $chain [llength $flops] [expr {$cost / double([$block getDefUnits])}]]
}
