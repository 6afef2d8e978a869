source flow/corners.tcl
load_stage final

set mode $::env(MODE)
set library_file $::env(LIBRARY)
set reports $::env(REPORTS)
close [open $reports w]
set figures [open $::env(TABLE) w]

# own timing, under the constraints that the view was written with
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)/$level.$mode.sdc
source $platform/setRC.tcl
read_spef $::env(SPEF)

# interfaces of each mode: ports, direction, clocks and a port always shown
set host_inputs [get_ports ahb_* -filter "direction == input"]
set host_outputs [get_ports ahb_* -filter "direction == output"]
set interfaces [dict create \
    func [list \
        [list [get_ports instr_*] in core_clk instr_valid] \
        [list [get_ports xalarm*] out core_clk {xalarm[0]}] \
        [list $host_inputs in fabric_clk ahb_hsel] \
        [list $host_outputs out fabric_clk ahb_hreadyout]] \
    shift [list \
        [list [get_ports scan_in*] in {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {scan_in[0]}] \
        [list [get_ports scan_out*] out scan_clk0 {scan_out[0]}]]]
if {![dict exists $interfaces $mode]} {
    error "no interfaces for mode $mode"
}

# Liberty tables of the view
set file [open $library_file]
set library [read $file]
close $file

set templates {}
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\) \{([^\}]*)\}} $library] {
    set template {}
    foreach key {variable_1 variable_2} {
        if {[regexp "$key : (\\w+);" $body -> value]} {
            dict set template $key $value
        }
    }
    foreach key {index_1 index_2} {
        if {[regexp "$key\\(\"(\[^\"\]*)\"\\);" $body -> value]} {
            dict set template $key [split $value ,]
        }
    }
    dict set templates $name $template
}

# capacitance of a pin, and its timing groups with related pin, type and tables
proc pin_groups {pin} {
    global library templates
    set start [string first "pin(\"$pin\")" $library]
    if {$start < 0} {
        error "the view has no pin $pin"
    }
    set stop [string first "pin(\"" $library [expr {$start + 5}]]
    if {$stop < 0} {
        set stop [string length $library]
    }
    set chunk [string range $library $start $stop-1]
    if {![regexp {\n\s*capacitance : ([-0-9.eE]+);} $chunk -> capacitance]} {
        error "the view gives no capacitance of $pin"
    }
    set groups {}
    set pieces [split [string map [list "timing() \{" \x01] $chunk] \x01]
    foreach piece [lrange $pieces 1 end] {
        if {![regexp {related_pin : "([^"]+)";} $piece -> related]
                || ![regexp {timing_type : (\w+);} $piece -> type]} {
            error "unread timing group of $pin: [string range $piece 0 200]"
        }
        set tables {}
        foreach {all table template body} [regexp -all -inline {(\w+)\((\w+)\) \{([^\}]*)\}} $piece] {
            if {![dict exists $templates $template]} {
                error "$pin $table names the unknown template $template"
            }
            set layout [dict get $templates $template]
            foreach key {index_1 index_2} {
                if {[regexp "$key\\(\"(\[^\"\]*)\"\\);" $body -> value]} {
                    dict set layout $key [split $value ,]
                }
            }
            if {![regexp {values\(([^;]*)\);} $body -> values]} {
                error "$pin $table has no values"
            }
            set rows {}
            foreach {all row} [regexp -all -inline {"([^"]*)"} $values] {
                lappend rows [split $row ,]
            }
            dict set layout rows $rows
            dict set tables $table $layout
        }
        lappend groups [dict create related $related type $type tables $tables]
    }
    return [list $capacitance $groups]
}

# linear inside the index and beyond it, as the timer interpolates
proc interpolate {index x} {
    set count [llength $index]
    if {$count == 1} {
        return {0 0 0.0}
    }
    set lower 0
    while {$lower < $count - 2 && $x > [lindex $index $lower+1]} {
        incr lower
    }
    set x0 [lindex $index $lower]
    set x1 [lindex $index $lower+1]
    return [list $lower [expr {$lower + 1}] [expr {($x - $x0) / ($x1 - $x0)}]]
}

proc lookup {layout variables} {
    set rows [dict get $layout rows]
    if {![dict exists $layout variable_1]} {
        error "a scalar table is not read"
    }
    lassign [interpolate [dict get $layout index_1] [dict get $variables [dict get $layout variable_1]]] row0 row1 f1
    if {![dict exists $layout variable_2]} {
        set line [lindex $rows 0]
        return [expr {(1 - $f1) * [lindex $line $row0] + $f1 * [lindex $line $row1]}]
    }
    if {[llength $rows] != [llength [dict get $layout index_1]]} {
        error "table of [llength $rows] rows for [llength [dict get $layout index_1]] index values"
    }
    lassign [interpolate [dict get $layout index_2] [dict get $variables [dict get $layout variable_2]]] col0 col1 f2
    set low [expr {(1 - $f2) * [lindex $rows $row0 $col0] + $f2 * [lindex $rows $row0 $col1]}]
    set high [expr {(1 - $f2) * [lindex $rows $row1 $col0] + $f2 * [lindex $rows $row1 $col1]}]
    return [expr {(1 - $f1) * $low + $f1 * $high}]
}

# The view's value for an arc, as a timer reads it: a setup or hold check is
# the largest of its groups, a clock-to-output the largest (max) or smallest
# (min) of its groups. The timer counts an output pin's own capacitance,
# which holds the block's wire to the pin, into the load of its table.
proc model_value {port clock kind edge variables} {
    set type [dict get {setup setup_rising hold hold_rising max rising_edge min rising_edge} $kind]
    set table [dict get {setup constraint hold constraint max cell min cell} $kind]
    set table [expr {$table eq "constraint" ? "${edge}_constraint" : "cell_$edge"}]
    lassign [pin_groups $port] capacitance groups
    dict set variables total_output_net_capacitance [expr {[dict get $variables total_output_net_capacitance] + $capacitance}]
    set values {}
    foreach group $groups {
        if {[dict get $group related] ne $clock || [dict get $group type] ne $type} {
            continue
        }
        if {![dict exists $group tables $table]} {
            error "$port $type against $clock has no $table"
        }
        lappend values [lookup [dict get $group tables $table] $variables]
    }
    if {[llength $values] == 0} {
        return ""
    }
    if {$kind eq "min"} {
        return [tcl::mathfunc::min {*}$values]
    }
    return [tcl::mathfunc::max {*}$values]
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc clock_port {clock} {
    get_full_name [lindex [get_property [get_clocks $clock] sources] 0]
}

# The own timing of an input against the clock pin: the setup or hold time
# that the port would need, without the clock uncertainty, which the chip's
# constraints add to the view's checks.
proc own_input {port edge kind clocks} {
    set side [dict get {setup max hold min} $kind]
    set worst ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        if {![$end is_check] || [$end is_path_delay] || [get_full_name [$end target_clk]] ni $clocks} {
            continue
        }
        set port_arrival [get_property [lindex [get_property $end points] 0] arrival]
        set delay [expr {[ps [$end data_arrival_time]] - $port_arrival}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        set value [expr {$kind eq "setup" ? $delay + $margin - $latency : $latency + $margin - $delay}]
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$end target_clk]] [get_property $end endpoint]]
        }
    }
    return $worst
}

# own clock-to-output from the rising edge at the clock pin, latest or earliest
proc own_output {port edge kind clocks} {
    set worst ""
    foreach end [find_timing_paths -${edge}_to $port -path_delay $kind -group_path_count 200 -endpoint_path_count 1] {
        if {![$end is_output_delay] || [get_full_name [$end source_clk]] ni $clocks} {
            continue
        }
        set launch [ps [lindex [[$end source_clk] waveform] 0]]
        set value [expr {[ps [$end data_arrival_time]] - $launch}]
        if {$worst eq "" || ($kind eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
            set worst [list $value [get_full_name [$end source_clk]] [get_property $end startpoint]]
        }
    }
    return $worst
}

proc own_value {direction port edge kind clocks} {
    if {$direction eq "in"} {
        return [own_input $port $edge $kind $clocks]
    }
    own_output $port $edge $kind $clocks
}

# ports of an interface whose paths have the least slack
proc worst_port {ports direction side clocks} {
    set found ""
    set least ""
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        if {$direction eq "in" && (![$end is_check] || [$end is_path_delay]
                || [get_full_name [$end target_clk]] ni $clocks)} {
            continue
        }
        if {$direction eq "out" && (![$end is_output_delay] || [get_full_name [$end source_clk]] ni $clocks)} {
            continue
        }
        if {$least eq "" || [$end slack] < $least} {
            set least [$end slack]
            set pin [expr {$direction eq "in" ? [get_property $end startpoint] : [get_property $end endpoint]}]
            set found [get_full_name $pin]
        }
    }
    if {$found eq ""} {
        error "no $side path $option $direction ports against $clocks"
    }
    return $found
}

# The model is optimistic where it would hide a miss: a smaller setup or hold
# time or a shorter latest output, or a longer earliest output.
proc optimism {kind model own} {
    expr {$kind eq "min" ? $model - $own : $own - $model}
}

# arcs of each interface: the ports with the least setup and hold slack, or
# the latest and earliest outputs, and one port always shown
set arcs {}
foreach interface [dict get $interfaces $mode] {
    lassign $interface ports direction clocks always
    set kinds [expr {$direction eq "in" ? {setup hold} : {max min}}]
    set least [dict create]
    foreach kind $kinds side {max min} {
        dict set least $kind [worst_port $ports $direction $side $clocks]
    }
    foreach port [lsort -unique [concat [dict values $least] [list $always]]] {
        set port_object [get_ports $port]
        foreach kind $kinds {
            set side [expr {$kind in {setup max} ? "max" : "min"}]
            set shown ""
            foreach edge {rise fall} {
                set found [own_value $direction $port_object $edge $kind $clocks]
                if {$found eq ""} {
                    continue
                }
                lassign $found own clock pin
                set clock_slew [get_property [get_ports [clock_port $clock]] slew_${side}_rise]
                set load [expr {[sta::port_ext_pin_cap $port_object $side] + [sta::port_ext_wire_cap $port_object $side]}]
                set variables [dict create related_pin_transition $clock_slew input_net_transition $clock_slew \
                    constrained_pin_transition [get_property $port_object slew_${side}_$edge] \
                    total_output_net_capacitance [sta::capacitance_sta_ui $load]]
                set model [model_value $port [clock_port $clock] $kind $edge $variables]
                if {$model eq ""} {
                    error "the view has no $kind arc of $port against [clock_port $clock]"
                }
                set excess [optimism $kind $model $own]
                if {$shown eq "" || $excess > [lindex $shown 8]} {
                    set shown [list $port $direction $kind $edge $clock $pin $model $own $excess \
                        [expr {[dict get $least $kind] eq $port ? "least slack" : ""}]]
                }
            }
            if {$shown eq ""} {
                error "no own $kind path of $port against $clocks"
            }
            lappend arcs $shown

            # the path behind the own figure
            lassign $shown port direction kind edge clock pin
            set channel [open $reports a]
            puts $channel "== $port $kind $edge"
            close $channel
            if {$direction eq "in"} {
                report_checks -${edge}_from $port_object -to $pin -path_delay $side -format full_clock_expanded -digits 2 >> $reports
            } else {
                report_checks -from $pin -${edge}_to $port_object -path_delay $side -format full_clock_expanded -digits 2 >> $reports
            }
        }
    }
}

# The same arcs again with the derates of the constraints taken off, which
# shows which part of a difference they make.
unset_timing_derate
puts $figures [format "%-18s %-10s %-5s %-4s %9s %9s %9s %9s  %-11s" arc clock check edge model own difference "no derate" picked]
foreach arc $arcs {
    lassign $arc port direction kind edge clock pin model own excess picked
    lassign [own_value $direction [get_ports $port] $edge $kind [list $clock]] plain
    if {$plain eq ""} {
        error "no own $kind path of $port against $clock without derates"
    }
    puts $figures [format "%-18s %-10s %-5s %-4s %9.2f %9.2f %9.2f %9.2f  %-11s %s" $port $clock $kind $edge $model $own \
        [expr {$model - $own}] $plain $picked [expr {$excess > 5.0 ? "optimistic" : ""}]]
}
close $figures
puts "handoff_compare $mode $corners: [llength $arcs] arcs"
