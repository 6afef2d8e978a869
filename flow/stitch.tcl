proc scan_flops {block} {
    set sites {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            set box [$inst getBBox]
            lappend sites [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $sites
}

# Orders flops in vertical strips of equal count, west to east, going up
# the first strip and down the next, so a chain that starts and ends on
# a south edge stays short.
proc snake {sites strips} {
    set sites [lsort -integer -index 1 $sites]
    set count [llength $sites]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $sites [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
        if {$strip % 2 == 0} {
            set members [lsort -integer -index 2 $members]
        } else {
            set members [lsort -integer -decreasing -index 2 $members]
        }
        foreach site $members {
            lappend order [lindex $site 0]
        }
    }
    return $order
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Joins the flops from head_net to the output port tail. Whatever drove
# the port before (the tie cell of the netlist) is removed once it drives
# nothing else. Flops that the floorplan fixed are joined all the same.
proc stitch_chain {block head_net flops tail} {
    set previous $head_net
    foreach flop $flops {
        set kept [$flop isDoNotTouch]
        $flop setDoNotTouch 0
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN]]
        $flop setDoNotTouch $kept
    }

    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $old
            foreach inst $drivers {
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
        }
    }
}
