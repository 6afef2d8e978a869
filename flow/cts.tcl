source flow/corners.tcl
load_stage place
load_timing

set reports $build/cts
file mkdir $reports

# clock tree
# Large LVT buffers and clusters of 32 keep the tree at five or six levels,
# the 144 clock gates included. Its latency is paid twice at every input
# register, as the 5% derate on each side of a hold check, so a short tree
# saves hold cells on the inputs.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers beside them. Their clock pins leave the net for the
# build and join the leaf net of the nearest register of that net after it.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set pin [$inst findITerm clk]
    set registers {}
    foreach sink [[$pin getNet] getITerms] {
        if {[[$sink getInst] isBlock] == 0 && [[$sink getInst] findITerm SE] ne "NULL"} {
            lappend registers [$sink getInst]
        }
    }
    lappend detached [list $pin [$pin getNet] $registers]
    $pin disconnect
}

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_slew 60 -sink_clustering_size 32 {*}$tree_skew

foreach entry $detached {
    lassign $entry pin net registers
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 0
    foreach register $registers {
        lassign [$register getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no register shares the clock of [[$pin getInst] getName]"
    }
    $pin connect [[$nearest findITerm CLK] getNet]
    puts [format "cts: %s clocked with %s, %.1f um away" [[$pin getInst] getName] [$nearest getName] \
        [expr {$best / double([$block getDefUnits])}]]
}

# port buffers
# Sign-off wants a buffer at every port that switches. The netlist leaves
# the step and valid inputs on logic gates and two chain ends on their last
# flop, so every port gets its own buffer, the clock and the constant ports
# aside. They go in behind the tree: placed ahead of it, the shifted cells
# gave a tree whose gated branches came 25 ps late.
if {!$inputs_buffered} {
    buffer_ports -inputs -buffer_cell $input_buffer
}
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
load_shift_mode

# shift clock nets
# The nets into and out of clock gates that the floorplan held carry only
# the shift clocks, which the functional mode holds at 0, so the tree leaves
# them unbuffered. They are buffered as clock nets with the shift mode in
# force, every 60 um, since at the default length a 240-um net kept a slew
# of 490 ps. The repair would buffer every long clock net, so the tree's own
# nets are held meanwhile, or their new buffers would skew the balanced tree.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            $net setDoNotTouch 0
            lappend held_nets [$net getName]
            break
        }
    }
}
if {[llength $held_nets] > 0} {
    puts "cts: shift clock nets [join $held_nets {, }]"
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] && [$net getName] ni $held_nets} {
            $net setDoNotTouch 1
            lappend tree_nets $net
        }
    }
    set_mode shift
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 60
    set_mode func
    foreach net $tree_nets {
        $net setDoNotTouch 0
    }
    detailed_placement
}
estimate_parasitics -placement
report_scenes tree

# setup and hold in both modes at both corners
# The chains behind the clock gates get their hold padding from the
# functional mode, where the SI checks are timed as well. In the shift mode
# SE holds every gate open, and the timer passes no edge through such a gate.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin [lindex $hold_margins 0]
with_scan_enable_free {
    repair_design
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_hold_cells cts
report_scenes cts
report_clock_skew > $reports/clock.rpt
report_clock_skew -hold >> $reports/clock.rpt
report_clock_latency >> $reports/clock.rpt
with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

save_stage cts
