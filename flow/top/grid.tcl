source flow/setup.tcl
load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# Bumps stand on a 50-um checkerboard from (25, 25), VDD where i + j is
# even. M8 and M9 repeat every 6.25 um, eight pairs a bump pitch, so each
# 16-um bump covers three straps of its own net wherever it stands.
set bump_pitch 50.0
set pair_pitch [expr {$bump_pitch / 8}]
set strap_width 1.6
set strap_spacing [expr {$pair_pitch / 2 - $strap_width}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Offsets count from the core's corner to a strap's centre line. A VDD
# strap is centred a quarter pair pitch west or south of each bump line.
proc strap_offset {core_origin} {
    global pair_pitch
    set centre [expr {25.0 - $pair_pitch / 4 - $core_origin}]
    expr {$centre - floor($centre / $pair_pitch) * $pair_pitch}
}

# core grid
# Rails and M5/M6 straps serve the channels and the strips, and cross the
# banks, whose M4 supply pins they join. M7 runs over everything and joins
# M6 to M8, over the tiles too, where the tiles' M6 pins meet it.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
    -offset [strap_offset $core_y]
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $pair_pitch \
    -offset [strap_offset $core_x]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs, M4 pins to the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# tiles, M6 pins to the M7 straps above them
define_pdn_grid -name tile -macro -cells xpc_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $build/grid/failed_vias.rpt

# bump pins
# Each bump's net gets pins on the M9 straps of that net under the bump's
# 16-um pad, so the grid is fed only where the package feeds it. A pad that
# overhangs the die edge still feeds the straps under its inner part.
set pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
foreach name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    set straps($name) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps($name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set bumps 0
for {set i 0} {25.0 + $bump_pitch * $i < $die_width} {incr i} {
    for {set j 0} {25.0 + $bump_pitch * $j < $die_height} {incr j} {
        set name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round((25.0 + $bump_pitch * $i) * $dbu)}]
        set y [expr {round((25.0 + $bump_pitch * $j) * $dbu)}]
        set half [expr {round($pad / 2 * $dbu)}]
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        foreach strap $straps($name) {
            lassign $strap x_min x_max y_min y_max
            set left [expr {max($x_min, $x - $half)}]
            set right [expr {min($x_max, $x + $half)}]
            set bottom [expr {max($y_min, $y - $half)}]
            set top [expr {min($y_max, $y + $half)}]
            if {$right > $left && $top > $bottom} {
                odb::dbBox_create $bpin [[$db getTech] findLayer M9] $left $bottom $right $top
            }
        }
        $bpin setPlacementStatus FIRM
        incr bumps
    }
}
puts "grid: $bumps bumps"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage grid
