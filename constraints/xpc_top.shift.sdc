# shift clocks, a quarter period apart
create_clock -name scan_clk0 -period 3333.34 -waveform {0 1666.67} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 3333.34 -waveform {833.33 2500.00} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 3333.34 -waveform {1666.66 3333.33} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 3333.34 -waveform {2499.99 4166.66} [get_ports scan_clk3]

# shift mode, test logic on and the SI pins selected
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The tester holds the functional clocks low in shift.
set_case_analysis 0 [get_ports {core_clk fabric_clk}]

source [file join [file dirname [info script]] xpc_top.common.sdc]

# scan pins
# Chain c starts in tile c / 4, which shifts on the clock of its row, and ends
# in the top's registers, which shift on scan_clk0.
foreach group {0 1 2 3} {
    set chain_inputs {}
    foreach tile [list $group [expr {$group + 4}]] {
        foreach quarter {0 1 2 3} {
            lappend chain_inputs "scan_in\[[expr {4 * $tile + $quarter}]\]"
        }
    }
    set outside [at_mean_arrival scan_clk$group]
    set_input_delay {*}$outside -max 1330 [get_ports $chain_inputs]
    set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
}
set outside [at_mean_arrival scan_clk0]
set_output_delay {*}$outside -max 1330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional pins
# The tester drives them on the top's shift clock. They reach only D pins here,
# so the at-speed budgets are kept and the shift period leaves them loose.
set_input_delay {*}$outside -max 400 [get_ports instr_*]
set_input_delay {*}$outside -min 0 [get_ports instr_*]
set_output_delay {*}$outside -max 445 [get_ports xalarm*]
set_output_delay {*}$outside -min 0 [get_ports xalarm*]
set_input_delay {*}$outside -max 1000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# paths between groups
# The chains run from the tiles into the top and never back, so a path from
# the top into a tile of another group ends at a D pin, which scan_en
# deselects in shift. Such paths carry no shift data and are bounded by one
# shift period.
set_max_delay 3333.34 -ignore_clock_latency -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
# The D pins take no data in shift, so no hold relation exists.
set_false_path -hold -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
# From a tile of another group into the top only the scan_out pins carry
# shift data. The tile's functional outputs end at D pins of the top's scan
# flops. Beside the D checks that it conditions on SE low, the kit's scan flop
# has a setup and a hold check on D with no condition, so the timer times
# these paths in shift too. The tile's edge comes 833 ps or more after the
# top's and the next top edge 833 ps or more after it, so they need no
# exception.
