# The functional constraints with the core clock at half its period, so that
# every full-cycle path of the core domain misses setup.
source [file join [file dirname [info script]] ../../constraints/xpc_top.func.sdc]
create_clock -name core_clk -period 444.444 [get_ports core_clk]
