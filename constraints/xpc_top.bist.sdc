# BIST mode, test logic and shift off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The BIST controller's active register selects the BIST side of every SRAM
# wrapper. Its inverted output is held at 0 so that only the BIST paths into
# the macros are timed in this mode.
set_case_analysis 0 [get_pins {u_bist.active$*/QN}]

source [file join [file dirname [info script]] xpc_top.at_speed.sdc]
