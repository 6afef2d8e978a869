# The capture constraints with the fabric reset left as a free pin, without
# its input delay and without the exception on its way to the host outputs,
# so that this way is left without a constraint and flat timing must list the
# host outputs that it reaches, although every register behind them is held
# in capture.
source [file join [file dirname [info script]] ../../constraints/xpc_top.capture.sdc]
unset_path_exceptions -from [get_ports fabric_rst_n] -to [get_ports ahb_* -filter "direction == output"]
unset_input_delay -clock fabric_clk [get_ports fabric_rst_n]
