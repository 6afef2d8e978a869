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
xpc_tile_fast,bench_cycles,4128
xpc_tile_fast,bench_evals_per_cycle,64
xpc_tile_fast,bench_events_per_cycle,2
xpc_tile_fast,bench_shift_end_ns,8382.28
xpc_tile_fast,bench_shift_filled_ns,4048.11
xpc_tile_fast,cell_area_um2,3232.42
xpc_tile_fast,core_area_um2,5301.81
xpc_tile_fast,die_area_um2,5426.95
xpc_tile_fast,excepted_endpoints,32
xpc_tile_fast,exceptions,8
xpc_tile_fast,hold_slack_ns,0.009948
xpc_tile_fast,max_delays_ns,0.8
xpc_tile_fast,period_ns,0.8
xpc_tile_fast,power_mw,5.66467
xpc_tile_fast,setup_slack_ns,0.032358
xpc_tile_fast,synth_cells,15373
xpc_tile_fast,timed_endpoints,22377
xpc_tile_fast,wire_length_um,187856
xpc_tile_spare,bench_cycles,4128
xpc_tile_spare,bench_evals_per_cycle,64
xpc_tile_spare,bench_events_per_cycle,2
xpc_tile_spare,bench_shift_end_ns,8382.28
xpc_tile_spare,bench_shift_filled_ns,4048.11
xpc_tile_spare,cell_area_um2,3211.62
xpc_tile_spare,core_area_um2,5301.81
xpc_tile_spare,die_area_um2,5426.95
xpc_tile_spare,excepted_endpoints,32
xpc_tile_spare,exceptions,8
xpc_tile_spare,hold_slack_ns,0.010499
xpc_tile_spare,max_delays_ns,0.8
xpc_tile_spare,period_ns,0.8
xpc_tile_spare,power_mw,4.93337
xpc_tile_spare,setup_slack_ns,0.046403
xpc_tile_spare,synth_cells,15373
xpc_tile_spare,timed_endpoints,22425
xpc_tile_spare,wire_length_um,188023
xpc_top,bench_cycles,4119
xpc_top,bench_evals_per_cycle,64
xpc_top,bench_events_per_cycle,2
xpc_top,bench_shift_end_ns,8384.02
xpc_top,bench_shift_filled_ns,4049.85
xpc_top,cell_area_um2,4977.8
xpc_top,core_area_um2,72004.4
xpc_top,die_area_um2,72466.2
xpc_top,excepted_endpoints,7396
xpc_top,exceptions,19
xpc_top,hold_slack_ns,0.003833
xpc_top,max_delays_ns,6.22557
xpc_top,period_ns,0.888889
xpc_top,power_mw,93.258
xpc_top,setup_slack_ns,0.037243
xpc_top,synth_cells,19156
xpc_top,timed_endpoints,77482
xpc_top,wire_length_um,612499
xpc_top_eco,bench_cycles,4119
xpc_top_eco,bench_evals_per_cycle,64
xpc_top_eco,bench_events_per_cycle,2
xpc_top_eco,bench_shift_end_ns,8384.02
xpc_top_eco,bench_shift_filled_ns,4049.85
xpc_top_eco,cell_area_um2,5024.01
xpc_top_eco,core_area_um2,72004.4
xpc_top_eco,die_area_um2,72466.2
xpc_top_eco,excepted_endpoints,7424
xpc_top_eco,exceptions,19
xpc_top_eco,hold_slack_ns,0.003908
xpc_top_eco,max_delays_ns,6.22557
xpc_top_eco,period_ns,0.888889
xpc_top_eco,power_mw,93.3057
xpc_top_eco,setup_slack_ns,0.037157
xpc_top_eco,synth_cells,19252
xpc_top_eco,timed_endpoints,77549
xpc_top_eco,wire_length_um,624020
xpc_top_fast,bench_cycles,4128
xpc_top_fast,bench_evals_per_cycle,64
xpc_top_fast,bench_events_per_cycle,2
xpc_top_fast,bench_shift_end_ns,8382.28
xpc_top_fast,bench_shift_filled_ns,4048.11
xpc_top_fast,cell_area_um2,5099.25
xpc_top_fast,core_area_um2,72004.4
xpc_top_fast,die_area_um2,72466.2
xpc_top_fast,excepted_endpoints,7396
xpc_top_fast,exceptions,19
xpc_top_fast,hold_slack_ns,0.005731
xpc_top_fast,max_delays_ns,6.13668
xpc_top_fast,period_ns,0.8
xpc_top_fast,power_mw,102.63
xpc_top_fast,setup_slack_ns,0.025327
xpc_top_fast,synth_cells,19277
xpc_top_fast,timed_endpoints,77557
xpc_top_fast,wire_length_um,628137
xpc_top_metal,bench_cycles,4128
xpc_top_metal,bench_evals_per_cycle,64
xpc_top_metal,bench_events_per_cycle,2
xpc_top_metal,bench_shift_end_ns,8382.28
xpc_top_metal,bench_shift_filled_ns,4048.11
xpc_top_metal,cell_area_um2,5205.72
xpc_top_metal,core_area_um2,72004.4
xpc_top_metal,die_area_um2,72466.2
xpc_top_metal,excepted_endpoints,7388
xpc_top_metal,exceptions,19
xpc_top_metal,hold_slack_ns,0.003287
xpc_top_metal,max_delays_ns,6.13668
xpc_top_metal,period_ns,0.8
xpc_top_metal,power_mw,95.8829
xpc_top_metal,setup_slack_ns,0.014274
xpc_top_metal,synth_cells,19247
xpc_top_metal,timed_endpoints,77733
xpc_top_metal,wire_length_um,613442
xpc_top_spare,bench_cycles,4128
xpc_top_spare,bench_evals_per_cycle,64
xpc_top_spare,bench_events_per_cycle,2
xpc_top_spare,bench_shift_end_ns,8382.28
xpc_top_spare,bench_shift_filled_ns,4048.11
xpc_top_spare,cell_area_um2,5205.72
xpc_top_spare,core_area_um2,72004.4
xpc_top_spare,die_area_um2,72466.2
xpc_top_spare,excepted_endpoints,7384
xpc_top_spare,exceptions,19
xpc_top_spare,hold_slack_ns,0.003287
xpc_top_spare,max_delays_ns,6.13668
xpc_top_spare,period_ns,0.8
xpc_top_spare,power_mw,97.3884
xpc_top_spare,setup_slack_ns,0.014721
xpc_top_spare,synth_cells,19277
xpc_top_spare,timed_endpoints,77717
xpc_top_spare,wire_length_um,612985
