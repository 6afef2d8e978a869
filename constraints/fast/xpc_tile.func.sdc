# functional mode, test logic and shift off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] xpc_tile.at_speed.sdc]
