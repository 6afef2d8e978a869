create_clock -name clk -period 3333.34 [get_ports clk]

# shift mode, test logic on and the SI pins selected
set_case_analysis 1 [get_ports {test_mode scan_en}]

source [file join [file dirname [info script]] xpc_tile.common.sdc]

# scan pins
# The tester launches scan_in 1330 ps after the group clock at the top's pin,
# and the top keeps another 336.67 ps for the wire, so scan_in arrives at half
# the shift period. The chain leaves the tile for the first top register of
# the chain, which is in group 0: behind a group 3 tile it captures 833.33 ps
# after the launch, and the top keeps half of that for its wire and setup.
set_input_delay {*}$outside -max 1666.67 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2916.67 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
