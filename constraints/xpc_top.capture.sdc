# capture mode, test logic on
set_case_analysis 1 [get_ports test_mode]
# The D pins are selected, so that the two core clock pulses capture.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xpc_top.at_speed.sdc]

# The capture pulses hold the fabric clock off, so the fabric reset pin and the
# chains that end in the fabric domain reach no clocked register in this mode.
# They get budgets against the core clock, as the other pins of the mode do.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports fabric_rst_n]
set_input_delay {*}$outside -min 0 [get_ports fabric_rst_n]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The fabric clock is held off in capture, so the host pins carry no transfer.
# Test mode bypasses the reset synchronizer, which leaves the fabric reset pin
# a way through the responder's gates to these pins without a register. That
# way carries nothing in this mode and is not timed.
set_false_path -from [get_ports fabric_rst_n] -to [get_ports ahb_* -filter "direction == output"]
