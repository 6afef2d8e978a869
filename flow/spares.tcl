source flow/setup.tcl
load_stage $spare_from

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set reports $build/spares
file mkdir $reports

# first placement, to find where the logic stands
global_placement -density $place_density

# weight of each bin
# Every cell counts once, and each register of the weighted modules counts
# spare_weight times, so that the groups gather where changes have come.
set core [$block getCoreArea]
set bin [expr {int($spare_bin * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set weights [dict create]
set sum_x [dict create]
set sum_y [dict create]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set weight 1.0
    if {[$master isSequential]} {
        foreach pattern $spare_weighted {
            if {[string match $pattern [$inst getName]]} {
                set weight $spare_weight
            }
        }
    }
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
    set key [expr {$row * $columns + $column}]
    if {![dict exists $weights $key]} {
        dict set weights $key 0.0
        dict set sum_x $key 0.0
        dict set sum_y $key 0.0
    }
    dict set weights $key [expr {[dict get $weights $key] + $weight}]
    dict set sum_x $key [expr {[dict get $sum_x $key] + $weight * $x}]
    dict set sum_y $key [expr {[dict get $sum_y $key] + $weight * $y}]
    set total [expr {$total + $weight}]
}

# groups by bin, largest remainder, at most spare_bin_groups in a bin
set shares {}
dict for {key weight} $weights {
    lappend shares [list $key [expr {$spare_groups * $weight / $total}]]
}
set counts [dict create]
set placed 0
foreach share $shares {
    lassign $share key exact
    set count [expr {min($spare_bin_groups, int(floor($exact)))}]
    dict set counts $key $count
    incr placed $count
}
foreach share [lsort -real -decreasing -index 1 [lmap share $shares {
    lassign $share key exact
    list $key [expr {$exact - [dict get $counts $key]}]
}]] {
    if {$placed >= $spare_groups} {
        break
    }
    set key [lindex $share 0]
    if {[dict get $counts $key] < $spare_bin_groups} {
        dict incr counts $key
        incr placed
    }
}
if {$placed != $spare_groups} {
    error "spares: $placed of $spare_groups groups found a bin"
}

# group cells
# A group's tie cell holds every input of its gates and the D pin of its
# flop low. The flop keeps its scan pins, so that the chains take it, and
# joins the clock net of spare_clock_register, so that the tree reaches it.
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
set clock_net [[[$block findInst $spare_clock_register] findITerm CLK] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set group 0
set spares {}
set tie_nets {}
foreach key [lsort -integer [dict keys $counts]] {
    for {set copy 0} {$copy < [dict get $counts $key]} {incr copy} {
        set weight [dict get $weights $key]
        set x [expr {int([dict get $sum_x $key] / $weight)}]
        set y [expr {int([dict get $sum_y $key] / $weight) + $copy * 2 * $row_height}]
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
        set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
        set cells [list $tie]
        foreach {kind count} $spare_kinds {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $kind] spare_${group}_[string tolower [lindex [split $kind _] 0]]_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                lappend cells $inst
            }
        }
        set flop [odb::dbInst_create $block $flop_master spare_${group}_flop]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm CLK] connect $clock_net
        lappend cells $flop

        # in a row from the bin's centre of weight
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            lappend spares $inst
        }
        puts [format "spares: group %d at %.1f %.1f um" $group \
            [expr {double([dict get $sum_x $key]) / $weight / $dbu}] [expr {double($y) / $dbu}]]
        incr group
    }
}
global_connect
detailed_placement
check_placement -verbose

# held for the rest of the flow
# The gates, ties and tie nets are held so that no repair uses or buffers
# them. The flops stay free, since the tree builder refuses a held sink, and
# the placement of every spare is fixed.
set area 0.0
set kinds [dict create]
foreach inst $spares {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    if {![$master isSequential]} {
        $inst setDoNotTouch 1
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr kinds [$master getName]
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set report [open $reports/spares.rpt w]
puts $report [format "groups %d, cells %d, area %.2f um2" $group [llength $spares] $area]
dict for {kind count} $kinds {
    puts $report [format "%-24s %d" $kind $count]
}
foreach inst $spares {
    if {[string match *_tie [$inst getName]] || [string match *_flop [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts $report [format "%-24s %9.3f %9.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $report
puts [format "spares: %d groups, %d cells, %.2f um2" $group [llength $spares] $area]

save_stage spares
