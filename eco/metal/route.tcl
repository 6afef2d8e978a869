source flow/setup.tcl

read_def $build/patch/$level.def
set changed [split [string trim [read [open $build/plan/nets.txt]]] \n]
set reports $build/route
file mkdir $reports
set block [ord::get_db_block]

# held wiring
# Every other routed net becomes a special net whose shapes are fixed
# wiring, so that the router neither rips it up nor moves it, and only the
# changed nets are routed. This session serves the route alone, and its
# wires of the changed nets are spliced into the patched layout.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            # A special box needs one even side to be written, so a patch
            # that is odd both ways grows by a unit along its length, in
            # this session's copy only.
            set x_max [$shape xMax]
            set y_max [$shape yMax]
            if {[$shape getDX] % 2 && [$shape getDY] % 2} {
                if {[$shape getDX] > [$shape getDY]} {
                    incr x_max
                } else {
                    incr y_max
                }
            }
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held, [llength $changed] to route"

set_routing_layers -signal $eco_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/drc.rpt -verbose 1 -bottom_routing_layer M1 -top_routing_layer $eco_top_layer
check_antennas -report_file $reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    error "the changed nets break antenna rules"
}
write_def $reports/routed.def
