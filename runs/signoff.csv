name,figure,value
xpc_tile,bench_cycles,4119
xpc_tile,bench_evals_per_cycle,64
xpc_tile,bench_events_per_cycle,2
xpc_tile,bench_shift_end_ns,8384.02
xpc_tile,bench_shift_filled_ns,4049.85
xpc_tile,cell_area_um2,3211.17
xpc_tile,core_area_um2,5301.81
xpc_tile,die_area_um2,5426.95
xpc_tile,excepted_endpoints,32
xpc_tile,exceptions,8
xpc_tile,hold_slack_ns,0.009909
xpc_tile,max_delays_ns,0.888889
xpc_tile,period_ns,0.888889
xpc_tile,power_mw,5.02393
xpc_tile,setup_slack_ns,0.033081
xpc_tile,synth_cells,15304
xpc_tile,timed_endpoints,22377
xpc_tile,wire_length_um,184906
