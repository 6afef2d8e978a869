source flow/setup.tcl
read_def $build/route/spliced.def
save_stage last_eco
