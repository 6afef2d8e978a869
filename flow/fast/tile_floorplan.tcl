source flow/setup.tcl

read_verilog $netlist
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# outline
# The grade keeps the released tile's outline, which the top's floorplan and
# pins are built around, so the core is not sized again from the netlist.
lassign $tile_die die_width die_height
lassign {0.54 0.27 0.27 0.27} space_bottom space_top space_left space_right
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space_left $space_bottom [expr {$die_width - $space_right}] [expr {$die_height - $space_top}]]
source $platform/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# utilization with the flops at the area of their scan twins
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    foreach {plain scan} $scan_swap {
        if {[string match $plain* [$master getName]]} {
            set area [master_area [$db findMaster [string map [list $plain $scan] [$master getName]]]]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
puts [format "outline: die %.3f x %.3f um, utilization with taps and scan twins %.2f%%" $die_width $die_height \
    [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / $dbu / $dbu)}]]

save_stage floorplan
