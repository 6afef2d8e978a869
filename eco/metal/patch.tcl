source flow/setup.tcl
read_db $base_build/final/$level.odb

set block [ord::get_db_block]
source $build/plan/edits.tcl

# The wires of every changed net are taken up, to be routed again, but for
# a net that only gains pins, whose wires stay for its new branches to join.
set changed [split [string trim [read [open $build/plan/nets.txt]]] \n]
set tapped [split [string trim [read [open $build/plan/tapped.txt]]] \n]
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is missing"
    }
    if {[$net getWire] ne "NULL" && $name ni $tapped} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [llength $changed] nets to route, [llength $tapped] of them keep their wires"

file mkdir $build/patch
write_def $build/patch/$level.def
