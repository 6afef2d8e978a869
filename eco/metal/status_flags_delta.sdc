# The read data's OR inputs that the flags join come from the base's read
# mux about 600 ps into the 800-ps cycle at SS, so that path is kept short.
create_clock -name core_clk -period 800 [get_ports clk]
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk read_next*}]]
set_input_delay 600 -clock core_clk [get_ports read_next*]
set_output_delay 50 -clock core_clk [get_ports read_load*]
