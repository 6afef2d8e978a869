set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]
source flow/settings/$level.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# slow corner
foreach vt $cell_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

proc load_stage {stage} {
    global build level
    read_db $build/$stage/$level.odb
}

proc load_timing {} {
    global sdc platform dont_use hold_cells signal_layers clock_layers wire_layers
    read_sdc $sdc
    source $platform/setRC.tcl
    if {[llength $wire_layers] > 0} {
        set_wire_rc -signal -layers $wire_layers
    }
    set_dont_use $dont_use
    if {[llength $hold_cells] > 0} {
        unset_dont_use $hold_cells
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage} {
    global build level started
    file mkdir $build/$stage
    write_db $build/$stage/$level.odb
    write_def $build/$stage/$level.def
    puts "$stage: [expr {[clock seconds] - $started}] s"
}
