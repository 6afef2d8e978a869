# capture mode, test logic on
set_case_analysis 1 [get_ports test_mode]
# The D pins are selected, so that the two core clock pulses capture.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xpc_top.at_speed.sdc]
