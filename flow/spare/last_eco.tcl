source flow/fast/last_eco.tcl

# hold in the hierarchy
# The flat timing of the base counts the instruction inputs from the mean
# clock arrival of every register, tiles included, and there the path from
# instr_step[0] to u_ports.bundle_cycle_start in shift at FF read -0.8 ps
# where the top reads +17.4 ps. Its functional setup at SS leaves no room
# for a delay cell, so each D pin that flat_hold_pins names gains
# flat_hold_aim ps of hold by cells of its worst hold path taking a slower
# threshold voltage, the last cell first, as long as every scene keeps
# flat_hold_setup_floor ps of setup. A swap keeps the footprint, so no wire
# changes.
proc slower_master {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

proc hold_at {pin} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -to $pin -path_delay min -group_path_count 1] {get_property $path slack}]
}

set hold_swaps 0
foreach name $flat_hold_pins {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "flat_hold_pins names $name, which is no pin"
    }
    set start [hold_at $pin]
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    foreach point [lreverse [get_property $path points]] {
        if {[hold_at $pin] >= $start + $flat_hold_aim} {
            break
        }
        set output [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $output]]] || [get_property $output direction] ne "output"} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $output]]]
        set master [[$inst getMaster] getName]
        set next [slower_master $master]
        if {$next eq "" || [$db findMaster $next] eq "NULL" || [regexp {^(SDF|DFF|ICG)} $master]} {
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $next]
        if {[worst_of_scenes -max] < $flat_hold_setup_floor} {
            $inst swapMaster [$db findMaster $master]
        } else {
            incr hold_swaps
            puts [format "last_eco: %s from %s to %s, hold at %s %.1f ps" [$inst getName] $master $next $name [hold_at $pin]]
        }
        $inst setDoNotTouch $held
    }
    puts [format "last_eco: hold at %s from %.1f to %.1f ps" $name $start [hold_at $pin]]
}
puts "last_eco: $hold_swaps swaps to a slower threshold voltage for the flat timing's hold"

save_stage last_eco
report_scenes last_eco_flat_hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
