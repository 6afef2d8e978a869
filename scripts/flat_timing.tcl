set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set paths_report $::env(FLAT_PATHS_REPORT)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set started [clock seconds]

set run "$mode $corner"
if {$top_spef eq ""} {
    set run "$run, estimate, no top parasitics"
}

proc finish {faults figures} {
    global run started
    puts "runtime: [expr {[clock seconds] - $started}] s"
    set words [concat [list $run] $figures $faults]
    if {[llength $faults]} {
        puts "flat_timing: FAIL, [join $words {, }]"
        exit 1
    }
    puts "flat_timing: PASS, [join $words {, }]"
    exit 0
}

# The timer gives a slack without a path as infinite or as a huge number.
proc finite {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# kit libraries of the corner
# The fast SIMPLE RVT library is there under two release dates, and the first
# in sorted order is taken, as the layout flow takes it. The SRAMs have one
# typical view, read at both corners.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
set missing {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            lappend missing "$library_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib"
        }
        lappend libraries {*}[lrange $found 0 0]
    }
}
lappend libraries $library_dir/fakeram7_2048x39.lib $library_dir/fakeram_256x64.lib

# inputs
set inputs [concat $libraries [list $tile_netlist $tile_spef $top_netlist $sdc_file]]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {$file eq "" || ![file isfile $file]} {
        lappend missing "'$file'"
    }
}
if {[llength $missing]} {
    finish [list "missing [join $missing { }]"] {}
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design xpc_top
} error]} {
    finish [list "reading the design stopped: $error"] {}
}

# every copy of the tile linked to its netlist
set faults {}
foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "xpc_tile"
            || ![get_property $instance is_hierarchical]} {
        lappend faults "$tile is not linked to the tile netlist"
    }
}

# A leaf cell without a timing model is allowed only when it has no pins at
# all, as the tap cells have, because then no path can pass it.
set blind {}
foreach instance [get_cells -hierarchical * -filter "is_hierarchical == false"] {
    set cell [get_property $instance ref_name]
    if {![dict exists $blind $cell]} {
        dict set blind $cell [expr {[llength [get_lib_cells -quiet */$cell]] == 0 ? 0 : -1}]
    }
    if {[dict get $blind $cell] >= 0 && [llength [get_pins -quiet -of_objects $instance]]} {
        dict incr blind $cell
    }
}
dict for {cell count} $blind {
    if {$count > 0} {
        lappend faults "$count instances of $cell without a timing model"
    }
}
if {[llength $faults]} {
    finish $faults {}
}

# parasitics
# The tile's file names its nets from inside the tile, so each copy reads it
# under its own instance path.
if {[catch {
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
} error]} {
    finish [list "read_spef stopped: $error"] {}
}

# constraints
# The top's constraints reach the tiles only through u_tile*/PIN, so a name
# that the flat design lacks shows as an object that is not found.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {
    set ::sdc_failed [catch {read_sdc $::sdc_file} ::sdc_error]
}
puts -nonewline $sdc_messages
if {$sdc_failed} {
    finish [list "read_sdc stopped: $sdc_error"] {}
}
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found}]
foreach line $unmatched {
    puts "unmatched: $line"
}
if {[llength $unmatched]} {
    lappend faults "[llength $unmatched] SDC objects not found"
}

# port budget references
# The mean clock arrival of the flat design counts the tiles' registers too,
# where the top's own timing sees each tile as a macro, so the reference pin
# of the port delays can differ from the one of that view. It is printed.
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set reference [dict get [concat {-reference_pin none} [at_mean_arrival $name]] -reference_pin]
    if {$reference ne "none"} {
        set reference [get_full_name $reference]
    }
    puts "port budgets of $name: reference pin $reference"
}

# parasitic annotation
# A driver may lack parasitics when it drives no load (an unused input port,
# an open output, a net with the driver alone) or is a tie cell, because no
# path is timed from it. Without the top's file only the tile nets are
# required, and every net across the boundary is annotated in part.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set section ""
set quiet_drivers 0
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ unannotated} $line]} {
        set section unannotated
        continue
    }
    if {[regexp {Found \d+ partially unannotated} $line]} {
        set section partial
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    if {$top_spef eq "" && ($section eq "partial" || ![regexp {^u_tile[0-7]/} $name])} {
        incr quiet_drivers
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    # an open pin has the net NULL
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set net [lsearch -all -inline -not [get_nets -quiet -of_objects $port] NULL]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
        set tie 0
    } else {
        set pin [get_pins $name]
        set net [lsearch -all -inline -not [get_nets -quiet -of_objects $pin] NULL]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - 1 : 0}]
        set tie [expr {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]] == 0}]
    }
    if {$loads == 0 || $tie} {
        puts "excused: $name ([expr {$tie ? {tie cell} : {no load}}])"
        incr quiet_drivers
        continue
    }
    lappend unannotated $name
}
foreach name $unannotated {
    puts "unannotated: $name"
}
foreach name $partial {
    puts "partially annotated: $name"
}
puts "parasitics: [llength $unannotated] drivers unannotated, [llength $partial] in part, $quiet_drivers excused"
if {[llength $unannotated]} {
    lappend faults "[llength $unannotated] drivers without parasitics"
}
if {[llength $partial]} {
    lappend faults "[llength $partial] drivers with parasitics in part"
}

# constraint gaps
# Three kinds that check_setup lists are not gaps, so they are excused: unused
# input ports, endpoints that only a set_max_delay from an unclocked port
# reaches (the resets, and scan_in outside shift), which have a setup slack,
# and registers and clock gates whose clock the mode holds by case analysis
# (the core clock in shift).
proc held {pin} {
    set ::held_pin $pin
    with_output_to_variable value {
        report_constant $::held_pin
    }
    regexp {^\S+\s+[01]\M} [string trim $value]
}

proc clock_held {instance} {
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        set library_pin [lindex [get_lib_pins -quiet */$cell/[get_property $pin lib_pin_name]] 0]
        if {[llength $library_pin] && [get_property $library_pin is_clock] && [held $pin]} {
            return 1
        }
    }
    return 0
}

# An endpoint whose every startpoint is a register that the mode does not
# clock sees no transition in that mode, such as the fabric domain's
# outputs in capture. These are counted apart.
proc launched_by_held {pin} {
    set work [list $pin]
    set seen [dict create]
    while {[llength $work]} {
        set work [lassign $work sink]
        foreach net [get_nets -quiet -of_objects $sink] {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set name [get_full_name $driver]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict size $seen] > 5000} {
                    return 0
                }
                set cell [get_cells -of_objects $driver]
                if {[get_property $cell is_hierarchical]} {
                    continue
                }
                if {[clock_pin_of $cell] ne ""} {
                    if {![clock_held $cell]} {
                        return 0
                    }
                    continue
                }
                lappend work {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
            }
        }
        foreach net [get_nets -quiet -of_objects $sink] {
            foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
                if {![path_removed $port $pin]} {
                    return 0
                }
            }
        }
    }
    expr {[dict size $seen] > 0}
}

# an input pin whose every path to the endpoint an exception removes
proc path_removed {port pin} {
    expr {[llength [find_timing_paths -from $port -to $pin -unconstrained -group_path_count 1]] == 0}
}

proc clock_pin_of {instance} {
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        set library_pin [lindex [get_lib_pins -quiet */$cell/[get_property $pin lib_pin_name]] 0]
        if {[llength $library_pin] && [get_property $library_pin is_clock]} {
            return $pin
        }
    }
    return ""
}
set held_sources 0

with_output_to_variable setup_text {
    check_setup -verbose
}
puts -nonewline $setup_text
set section ""
set gaps {}
set excused_gaps 0
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning:?\s*(.*?)\.?$} $line -> warning]} {
        set section other
        foreach {pattern kind} {unconstrained endpoints unclocked clocks loops loops generated generated} {
            if {[string match "*$pattern*" $warning]} {
                set section $kind
            }
        }
        if {$section in {loops generated}} {
            lappend faults $warning
        }
        continue
    }
    set name [string trim $line]
    if {$section ni {endpoints clocks} || $name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        incr excused_gaps
        continue
    }
    set object [expr {[llength $port] ? $port : [get_pins $name]}]
    if {$section eq "clocks" && [held $object]} {
        incr excused_gaps
        continue
    }
    if {$section eq "endpoints" && ([finite [get_property $object slack_max]] || [finite [get_property $object slack_min]]
            || (![llength $port] && [clock_held [get_cells -of_objects $object]]))} {
        incr excused_gaps
        continue
    }
    if {$section eq "endpoints" && [launched_by_held $object]} {
        puts "held source: $name"
        incr held_sources
        continue
    }
    dict lappend gaps $section $name
}
dict for {section names} $gaps {
    foreach name $names {
        puts "[dict get {endpoints unconstrained clocks unclocked} $section]: $name"
    }
}
puts "constraint gaps: [llength [concat {*}[dict values $gaps]]] listed, $excused_gaps excused, $held_sources from held registers alone"
if {[dict exists $gaps endpoints]} {
    lappend faults "[llength [dict get $gaps endpoints]] unconstrained endpoints"
}
if {[dict exists $gaps clocks]} {
    lappend faults "[llength [dict get $gaps clocks]] unclocked register pins"
}

# slack
proc slack_figure {side} {
    set worst [worst_slack $side]
    if {![finite $worst]} {
        return [list none 0]
    }
    list [format %.1f $worst] [format %.1f [total_negative_slack $side]]
}
lassign [slack_figure -max] setup_wns setup_tns
lassign [slack_figure -min] hold_wns hold_tns
puts "setup: worst slack $setup_wns ps, total negative slack $setup_tns ps"
puts "hold: worst slack $hold_wns ps, total negative slack $hold_tns ps"
set figures [list "setup $setup_wns ps (TNS $setup_tns)" "hold $hold_wns ps (TNS $hold_tns)"]
foreach {side worst} [list setup $setup_wns hold $hold_wns] {
    if {$worst eq "none"} {
        lappend faults "no $side path"
    } elseif {$worst < 0} {
        lappend faults "$side fails"
    }
}

# paths across the tile boundary
set boundary [get_pins -of_objects [get_cells $tiles]]
set crossing {}
foreach {side name} {max setup min hold} {
    set worst none
    foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
        set slack [get_property $end slack]
        if {[finite $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst [format %.1f $slack]
        }
    }
    puts "$name across the tile boundary: worst slack $worst ps"
    lappend crossing "$name $worst ps"
}
lappend figures "across the tiles [join $crossing { and }]"

# hold inside one tile
# The tiles are signed off alone, and the hierarchy can read their own paths
# worse. The worst of the 1,000 worst hold paths that start and end in one
# copy is given.
set inside none
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[regexp {^(u_tile[0-7])/} $start -> copy] && [string match "$copy/*" $finish]} {
        set slack [get_property $end slack]
        if {[finite $slack] && ($inside eq "none" || $slack < $inside)} {
            set inside [format %.1f $slack]
        }
    }
}
puts "hold inside one tile: worst slack $inside ps"
lappend figures "hold inside one tile $inside ps"
if {[string is double -strict $inside] && $inside < 0} {
    lappend faults "hold fails inside a tile"
}

# worst paths
report_checks -path_delay min_max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $paths_report
report_checks -path_delay min_max -through $boundary -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $paths_report

finish $faults $figures
