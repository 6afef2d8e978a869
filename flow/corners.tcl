set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]
source flow/settings/$level.tcl

# corners
# The stages from the clock tree on time the slow and the fast corner
# together. A timing view is written by a run that loads its own corner
# alone, named by CORNERS, because with several corners loaded every view
# takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner_tags {slow SS typical TT fast FF}
set corner_libs {}
define_corners {*}$corners

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# The fast SIMPLE library of RVT is there under two release dates.
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $cell_vts {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
            read_liberty -corner $corner [lindex $found 0]
            dict lappend corner_libs $corner [lindex $found 0]
        }
    }
    foreach lib $macro_libs {
        set view [string map [list _slow.lib _$corner.lib] $lib]
        set view [expr {[file exists $view] ? $view : $lib}]
        read_liberty -corner $corner $view
        dict lappend corner_libs $corner $view
    }
}
set scenes $corners

proc load_stage {stage} {
    global build level
    read_db $build/$stage/$level.odb
}

proc load_timing {} {
    global sdc platform dont_use hold_cells signal_layers clock_layers wire_layers
    set_mode func
    read_sdc $sdc
    source $platform/setRC.tcl
    if {[llength $wire_layers] > 0} {
        set_wire_rc -signal -layers $wire_layers
    }
    # Clock wires run on M5, which has about 40% of the resistance that the
    # platform gives clock estimates.
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use
    if {[llength $hold_cells] > 0} {
        unset_dont_use $hold_cells
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The shift mode joins the functional one once the tree is built, so that
# repairs also see the hold paths from scan_in, whose shift-mode delays only
# that mode gives. Capture mode times the tile as the functional mode does.
#
# The port budgets of the shift mode count from the mean arrival of the shift
# clocks, which only the shift scenes carry, so the constraints are read
# again once those scenes exist.
proc load_shift_mode {} {
    global level corners corner_libs scenes
    read_sdc -mode shift constraints/$level.shift.sdc
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
        lappend scenes shift_$corner
    }
    read_sdc -mode shift constraints/$level.shift.sdc
    set_mode func
}

# Every mode holds scan_en constant, so neither repairs nor reports see the
# slew on its buffer tree, and setup repair may even take buffers off it.
# The body runs with the port freed, as placement buffered it.
proc with_scan_enable_free {body} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $body
    set_case_analysis 0 [get_ports scan_en]
}

# Extraction reaches the timer only through a SPEF file. Every scene reads
# the same one, since the kit's rules have a single model.
proc extract_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# slack of each scene, one line each
proc report_scenes {stage} {
    global scenes
    foreach scene $scenes {
        puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

proc worst_of_scenes {side} {
    global scenes
    tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack $side -scene $scene}]
}

# hold cells, named hold* by the repair
proc report_hold_cells {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }
    puts [format "%s hold cells: %d, %.1f of %.1f um2 (%.2f%%)" $stage $hold_cells $hold_area $cell_area \
        [expr {100.0 * $hold_area / $cell_area}]]
}

proc save_stage {stage} {
    global build level started
    file mkdir $build/$stage
    write_db $build/$stage/$level.odb
    write_def $build/$stage/$level.def
    puts "$stage: [expr {[clock seconds] - $started}] s"
}
