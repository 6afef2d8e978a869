create_clock -name clk -period 800 [get_ports clk]

source [file join [file dirname [info script]] xpc_tile.common.sdc]

# scan pins
# scan_en = 0 deselects every SI pin, so scan_in carries no data in these
# modes and is bounded as an asynchronous pin.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
# A static pin has no hold relation to the clock.
set_false_path -hold -from [get_ports scan_in*]
# The chains are read only in shift, so scan_out is bounded as a static pin.
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
# A static pin has no hold relation to the clock.
set_false_path -hold -to [get_ports scan_out*]
