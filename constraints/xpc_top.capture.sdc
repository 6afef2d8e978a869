# capture mode, test logic on
set_case_analysis 1 [get_ports test_mode]
# The D pins are selected, so that the two core clock pulses capture.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] xpc_top.at_speed.sdc]

# fabric domain
# The capture controller pulses the core clock alone. The fabric clock's
# wrapper is enabled by test_mode low, so its gate stays shut through capture
# and every fabric-domain register holds what shift left in it. The host pins
# keep their budgets on fabric_clk, but no register behind them is clocked, so
# they carry nothing in this mode, and neither do the chains that end in the
# fabric domain nor the request synchronizer, whose only source is a held
# register.
#
# The fabric reset pin reaches only fabric-domain registers, and through the
# responder's gates the host outputs. With its synchronizer bypassed it is a
# static pin that the tester holds, bounded like the other asynchronous pins
# by the common constraints. It gets a zero input delay on the fabric clock,
# whose budgets the host outputs carry, so that its way to those outputs is a
# path and the exception below can name it. That way has no register, and the
# tester does not strobe the host outputs in capture, so it is not timed.
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
set_false_path -from [get_ports fabric_rst_n] -to [get_ports ahb_* -filter "direction == output"]

# scan outputs
# The other output pins of the mode are budgeted on the core clock, so the
# scan outputs take the X-alarm outputs' budget.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
