create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# The tester holds the shift clocks low outside shift.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source [file join [file dirname [info script]] xpc_top.common.sdc]

# instruction and X-alarm pins
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 [get_ports instr_*]
set_input_delay {*}$outside -min 0 [get_ports instr_*]
set_output_delay {*}$outside -max 445 [get_ports xalarm*]
set_output_delay {*}$outside -min 0 [get_ports xalarm*]

# host pins
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 1000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# scan pins
# scan_en = 0 deselects every SI pin, so scan_in carries no data in these
# modes and is bounded as an asynchronous pin. The bound is the time that a
# shift cycle leaves after the tester's 1.33 ns, because the hold padding
# that shift mode needs into the tiles of the later groups lies on the
# same wires.
set_max_delay 2003.34 -ignore_clock_latency -from [get_ports scan_in*]
# A static pin has no hold relation to a clock.
set_false_path -hold -from [get_ports scan_in*]
# The chains are read only in shift, so scan_out is bounded as a static pin.
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
# A static pin has no hold relation to a clock.
set_false_path -hold -to [get_ports scan_out*]

# host crossing
foreach {launch capture} {core_clk fabric_clk fabric_clk core_clk} {
    # Request and acknowledge each pass a two-stage synchronizer while the data
    # beside them is held, so one core period bounds every path between the
    # clocks.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # The clocks are asynchronous, so no hold relation exists between them.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
