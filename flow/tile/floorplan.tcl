source flow/setup.tcl

read_verilog $netlist
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# cell area of the scan netlist
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set synth_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + [master_area $master]}]
    foreach {plain scan} $scan_swap {
        if {[string match $plain* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
            set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
            incr flops
        }
    }
}

# outline
# The height is what the top leaves each of its four tile rows. The width
# then gives the cells, their scan twins and the taps 52% of the core.
set utilization 52.0
set top_height 190.6
set top_strips {8.0 5.0 5.0}
set core_space {0.54 0.27 0.27 0.27}
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

lassign $core_space space_bottom space_top space_left space_right
set tile_height_max [expr {($top_height - [tcl::mathop::+ {*}$top_strips]) / 4.0}]
set rows [expr {int(floor(($tile_height_max - $space_bottom - $space_top) / $row_height))}]
set core_height [expr {$rows * $row_height}]

set tap_area [master_area [$db findMaster $tap_cell]]
set width_estimate [expr {($synth_area + $scan_area) / ($utilization / 100.0) / $core_height}]
set taps_per_row [expr {ceil($width_estimate / (2.0 * $tap_distance)) + 2}]
set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
set cell_area [expr {$synth_area + $scan_area + $tap_estimate}]
set core_area [expr {$cell_area / ($utilization / 100.0)}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set die_width [expr {$space_left + $core_width + $space_right}]
set die_height [expr {$space_bottom + $core_height + $space_top}]
puts [format "outline: synthesized cells %.1f um2, scan twins of %d flops +%.1f um2, taps about %.1f um2" \
    $synth_area $flops $scan_area $tap_estimate]
puts [format "outline: %.1f um2 at %.1f%% needs a core of %.1f um2" $cell_area $utilization $core_area]
puts [format "outline: %.3f um of height per tile row, so %d rows (%.2f um) and %d sites (%.3f um)" \
    $tile_height_max $rows $core_height $sites $core_width]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $space_left $space_bottom [expr {$space_left + $core_width}] [expr {$space_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

set instance_area 0.0
foreach inst [$block getInsts] {
    set instance_area [expr {$instance_area + [master_area [$inst getMaster]]}]
}
puts [format "outline: utilization with taps and scan twins %.2f%%" \
    [expr {100.0 * ($instance_area + $scan_area) / ($core_width * $core_height)}]]

save_stage floorplan
