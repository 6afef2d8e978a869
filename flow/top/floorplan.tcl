source flow/setup.tcl

read_verilog $netlist
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc size_of {master_name} {
    global db dbu
    set master [$db findMaster $master_name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc rows_of {value} {
    expr {ceil($value / 0.27 - 1e-6) * 0.27}
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

lassign [size_of xpc_tile] tile_width tile_height
lassign [size_of fakeram7_2048x39] bank_width bank_height
lassign [size_of fakeram_256x64] log_width log_height

# channels
# The west strip, the channel between the bank pairs and the bank-to-tile
# channel take the banks' pins and their logic. The log stands at the west
# end of row 4 with its pins facing the banks across a channel of its own,
# so that its wires stay among the bank logic that reads and writes it.
set channel_max 12.0
set west_strip 4.0
set pair_channel 4.0
set bank_channel 4.0
set column_gap 4.0
set east_margin 0.5
set log_channel 5.0
set log_east 1.0
set south_strip [rows_of 8.0]
set spine_a [rows_of 5.0]
set spine_b [rows_of 5.0]
set north_margin [rows_of 0.27]

# outline, 2:1
# The bank-to-tile channel and the gap between the columns take the width
# that the 2:1 ratio adds first, up to just under the channel limit, because
# row 4 of column 0 stands east of the others by as much as the log and its
# channel exceed the bank-to-tile channel. The rest goes to the bank channels
# and the east margin.
set width_needed [expr {$west_strip + 4 * $bank_width + $pair_channel + $bank_channel \
    + 2 * $tile_width + $column_gap + $east_margin}]
set height_needed [expr {$south_strip + 4 * $tile_height + $spine_a + $spine_b + $north_margin}]
set height [expr {ceil(max($height_needed, $width_needed / 2.0) / 0.27 - 1e-6) * 0.27}]
set width [expr {2.0 * $height}]
set height_max [expr {$bank_height + 2 * $channel_max}]
puts [format "outline: tile %.3f x %.3f um, bank %.2f x %.2f um, log %.2f x %.2f um" \
    $tile_width $tile_height $bank_width $bank_height $log_width $log_height]
puts [format "outline: macros and channels need %.3f um of width and %.3f um of height" $width_needed $height_needed]
puts [format "outline: die %.3f x %.3f um, at most %.1f x %.1f um while the banks span the height" \
    $width $height [expr {2 * $height_max}] $height_max]
if {$height > $height_max + 1e-6} {
    puts "outline: the channels above and below the banks exceed $channel_max um"
}

set spare_x [expr {$width - $width_needed}]
set widened [expr {min($spare_x / 2.0, $channel_max - 0.5 - $bank_channel)}]
set bank_channel [expr {$bank_channel + $widened}]
set column_gap [expr {$column_gap + $widened}]
set spare_x [expr {($spare_x - 2 * $widened) / 3.0}]
set west_strip [expr {$west_strip + $spare_x}]
set pair_channel [expr {$pair_channel + $spare_x}]
set east_margin [expr {$east_margin + $spare_x}]
set spare_y [expr {floor(($height - $height_needed) / 3.0 / 0.27 + 1e-6) * 0.27}]
set south_strip [expr {$south_strip + $spare_y}]
set spine_a [expr {$spine_a + $spare_y}]
set spine_b [expr {$spine_b + $spare_y}]

set core_space {0.54 0.27 0.54 0.27}
lassign $core_space space_bottom space_top space_left space_right
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $space_left $space_bottom [expr {$width - $space_right}] [expr {$height - $space_top}]]
source $platform/openRoad/make_tracks.tcl

# banks
# Two back-to-back pairs stand upright in a column on the west side. Their
# pins face the west strip, the channel between the pairs and the
# bank-to-tile channel, and they are centred in height. The y grid keeps
# their M4 pins on the tracks.
set bank_y [snap [expr {($height - $bank_height) / 2.0}] 0.048]
set x $west_strip
foreach inst [instances_of fakeram7_2048x39] orientation {R0 MY R0 MY} gap [list 0 $pair_channel 0 $bank_channel] {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
    set x [expr {$x + $bank_width + $gap}]
}
set x_banks_end [expr {$x - $bank_channel}]

# tiles
# Tile t stands in column t / 4 and row t % 4 + 1. Row 1 faces the south
# strip, row 2 spine A, rows 3 and 4 spine B, and row 3 is mirrored so that
# its pins face north. The x grid keeps the tile's M3 and M5 pins on the
# tracks and the rows on the sites.
set row_y(1) [snap $south_strip 0.27]
set row_y(2) [snap [expr {$row_y(1) + $tile_height + $spine_a}] 0.27]
set row_y(3) [snap [expr {$row_y(2) + $tile_height}] 0.27]
set row_y(4) [snap [expr {$row_y(3) + $tile_height + $spine_b}] 0.27]

# log, upright at the west end of row 4, pins facing west
set log_x [snap [expr {$x_banks_end + $log_channel}] 0.054]
place_macro -macro_name [[lindex [instances_of fakeram_256x64] 0] getName] \
    -location [list $log_x [snap $row_y(4) 0.048]] -orientation R0

set column_x(0) [snap [expr {$x_banks_end + $bank_channel}] 0.432]
set column_x(1) [snap [expr {$column_x(0) + $tile_width + $column_gap}] 0.432]
set row_4_x(0) [expr {$column_x(0) + ceil(($log_x + $log_width + $log_east - $column_x(0)) / 0.432 - 1e-6) * 0.432}]
set row_4_x(1) [expr {$column_x(1) + max(0.0, ceil(($row_4_x(0) + $tile_width + $log_east - $column_x(1)) / 0.432 - 1e-6) * 0.432)}]

foreach inst [instances_of xpc_tile] {
    regexp {u_tile([0-9]+)} [$inst getName] -> tile
    set column [expr {$tile / 4}]
    set row [expr {$tile % 4 + 1}]
    set x [expr {$row == 4 ? $row_4_x($column) : $column_x($column)}]
    set orientation [expr {$row == 3 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] -orientation $orientation
}

puts [format "outline: west strip %.2f, pair channel %.2f, bank-to-tile channel %.2f, log channel %.2f um" \
    $west_strip $pair_channel [expr {$column_x(0) - $x_banks_end}] [expr {$log_x - $x_banks_end}]]
puts [format "outline: south strip %.2f, spine A %.2f, spine B %.2f, north margin %.2f um" \
    $row_y(1) [expr {$row_y(2) - $row_y(1) - $tile_height}] [expr {$row_y(4) - $row_y(3) - $tile_height}] \
    [expr {$height - $row_y(4) - $tile_height}]]
puts [format "outline: rows 1 to 3 gap between the columns %.2f um, east margin %.2f um" \
    [expr {$column_x(1) - $column_x(0) - $tile_width}] [expr {$width - $column_x(1) - $tile_width}]]
puts [format "outline: row 4 of column 0 %.2f um east of the others, of column 1 %.2f um, gap beside the log %.2f um" \
    [expr {$row_4_x(0) - $column_x(0)}] [expr {$row_4_x(1) - $column_x(1)}] \
    [expr {$row_4_x(0) - $log_x - $log_width}]]
puts [format "outline: banks %.2f um from the south edge and %.2f um from the north edge" \
    $bank_y [expr {$height - $bank_y - $bank_height}]]

# taps
# The kit's tap distance, with a narrow halo so that rows stay in the
# 4-um channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.54 -halo_width_y 0.27

save_stage floorplan
