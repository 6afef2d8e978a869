foreach {name value} $argv {
    set $name $value
}
set_thread_count $threads

# libraries, the kit's first for its units
read_liberty {*}$cell_libs {*}$macro_libs
set_dont_use $dont_use
read_lef {*}$lefs
flow_source $wire_rc

# sources
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl

# Registers keep their names and polarity, and equal ones stay apart, so that
# the register-level checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the mean clock arrival at the registers, and the
# tree builder balances the gated branches, so the tree adds no latency here.
# The late derate of 5% beyond the constraints' leaves room for what
# placement loses.
set_layout_estimate -figures {latency 0 derate 0.05}

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort $effort -stages $out/stages

# hardened children must stay as instances of their own cell
foreach {instance cell} $instances {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $cell} {
        error "$instance is not an instance of $cell in the netlist"
    }
}

write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 5 > $out/setup.rpt
report_cell_usage > $out/cells.rpt

# cell figures by kind and threshold voltage
set kinds {flop clock_gate buffer inverter tie logic macro}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach vt {R L SL} {
    set vt_count($vt) 0
}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || ![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $ref]} {
        set kind flop
    } elseif {[string match ICG* $ref]} {
        set kind clock_gate
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } elseif {[string match TIE* $ref]} {
        set kind tie
    } else {
        set kind logic
    }
    incr count($kind)
    if {$kind ne "macro"} {
        set area($kind) [expr {$area($kind) + [get_property $cell area]}]
        incr vt_count($vt)
    }
}

set cells 0
set cell_area 0.0
foreach kind $kinds {
    if {$kind ne "macro"} {
        incr cells $count($kind)
        set cell_area [expr {$cell_area + $area($kind)}]
    }
}

# worst path of the layout estimate
set worst_path ""
set worst_slack 1e30
set estimate [open $out/estimate.rpt]
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from (\S+) to (\S+):.* slack (\S+)$} $line -> from to slack] && $slack < $worst_slack} {
        set worst_slack $slack
        set worst_path "$from -> $to"
    }
}
close $estimate

set lines [list [format "%-12s %8s %12s" kind cells area_um2]]
foreach kind $kinds {
    lappend lines [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
}
lappend lines [format "%-12s %8d %12.1f" standard $cells $cell_area] ""
lappend lines [format "logic_cells %d" [expr {$cells - $count(buffer) - $count(tie)}]]
foreach vt {R L SL} {
    lappend lines [format "vt_%s_share %.3f" $vt [expr {double($vt_count($vt)) / max($cells, 1)}]]
}
lappend lines [format "estimate_setup_slack_ps %.1f" $worst_slack] "estimate_worst_path $worst_path"

set figures [open $out/figures.txt w]
puts $figures [join $lines \n]
close $figures
puts [join $lines \n]
