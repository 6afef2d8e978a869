# The read data's OR inputs that the flags join come from the base's read
# mux about 600 ps into the 800-ps cycle at SS, so that path is kept short.
create_clock -name core_clk -period 0.8 [get_ports clk]
set_input_delay 0.10 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk read_next*}]]
set_input_delay 0.60 -clock core_clk [get_ports read_next*]
set_output_delay 0.05 -clock core_clk [get_ports read_load*]
