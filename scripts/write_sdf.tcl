source flow/corners.tcl
read_db $::env(SDF_DATABASE)

# The file serves shift, capture and functional runs alike, so the
# functional constraints give the port drivers, loads and derates, and no
# input stays constant.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [all_inputs]
read_spef $::env(SDF_SPEF)

# The arcs that timing leaves out, such as those from tie cells, still get
# their delays, since a simulation passes them.
write_sdf -corner $corners -divider / -digits 3 -compute_unused_arcs $::env(SDF_OUTPUT)
puts "sdf: $::env(SDF_OUTPUT), $level at the $corners corner"
