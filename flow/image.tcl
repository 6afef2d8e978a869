set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# the placed layout, or the stage that IMAGE_STAGE names
set stage place
set picture $build/$level.png
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
    set picture $build/${level}_$stage.png
}
read_def $build/$stage/$level.def

# cells and macros, without the power grid that would cover them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
