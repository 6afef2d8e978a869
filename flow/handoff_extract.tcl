source flow/setup.tcl
load_stage final

# The kit has a single extraction model, so every corner's file is the same.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
