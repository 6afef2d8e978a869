set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view alone, so their delays get twice the
# margin, and so do their setup checks.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# drive and load at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# reset pins
# Both resets are asynchronous. In use each passes a two-stage synchronizer,
# and in test mode the tester holds it, so one core period bounds the pin to
# every register. The bypass in test mode also reaches the host outputs
# through logic, which the tester does not strobe, so the bound ends at
# registers.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to [all_registers -data_pins]
# An asynchronous pin has no hold relation to a clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
