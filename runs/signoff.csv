name,figure,value
cfr,bench_iterations,6
cfr,bench_scaler_stall_cycles,0
cfr,bench_symbol_cycles,33288
cfr,cell_area_um2,7952.89
cfr,core_area_um2,29280.6
cfr,die_area_um2,30782.7
cfr,excepted_endpoints,0
cfr,exceptions,2
cfr,hold_slack_ns,0.005958
cfr,period_ns,0.889
cfr,power_mw,68.0908
cfr,setup_slack_ns,0.036524
cfr,symbol_cycles_uncontended,33288
cfr,synth_cells,48143
cfr,timed_endpoints,38866
cfr,wire_length_um,326320
cfr_1g25,bench_high_clip_growth,-990
cfr_1g25,bench_iterations,6
cfr_1g25,bench_scaler_stall_cycles,0
cfr_1g25,bench_symbol_cycles,33288
cfr_1g25,cell_area_um2,8317.35
cfr_1g25,core_area_um2,29280.6
cfr_1g25,die_area_um2,30782.7
cfr_1g25,excepted_endpoints,0
cfr_1g25,exceptions,2
cfr_1g25,hold_slack_ns,0.007314
cfr_1g25,period_ns,0.8
cfr_1g25,power_mw,76.2049
cfr_1g25,setup_slack_ns,0.019277
cfr_1g25,symbol_cycles_uncontended,33288
cfr_1g25,synth_cells,51799
cfr_1g25,timed_endpoints,39254
cfr_1g25,wire_length_um,341546
cfr_1g25_low_power,bench_high_clip_growth,-990
cfr_1g25_low_power,bench_iterations,6
cfr_1g25_low_power,bench_scaler_stall_cycles,0
cfr_1g25_low_power,bench_symbol_cycles,33288
cfr_1g25_low_power,cell_area_um2,8237.22
cfr_1g25_low_power,core_area_um2,29280.6
cfr_1g25_low_power,die_area_um2,30782.7
cfr_1g25_low_power,excepted_endpoints,0
cfr_1g25_low_power,exceptions,2
cfr_1g25_low_power,hold_slack_ns,0.007365
cfr_1g25_low_power,period_ns,0.8
cfr_1g25_low_power,power_mw,55.8545
cfr_1g25_low_power,setup_slack_ns,0.025589
cfr_1g25_low_power,symbol_cycles_uncontended,33288
cfr_1g25_low_power,synth_cells,51065
cfr_1g25_low_power,timed_endpoints,39268
cfr_1g25_low_power,wire_length_um,341524
cfr_1g25_low_power_packed,bench_high_clip_growth,-990
cfr_1g25_low_power_packed,bench_iterations,6
cfr_1g25_low_power_packed,bench_scaler_stall_cycles,0
cfr_1g25_low_power_packed,bench_symbol_cycles,33288
cfr_1g25_low_power_packed,cell_area_um2,8418.71
cfr_1g25_low_power_packed,core_area_um2,27172.7
cfr_1g25_low_power_packed,die_area_um2,28619.3
cfr_1g25_low_power_packed,excepted_endpoints,0
cfr_1g25_low_power_packed,exceptions,2
cfr_1g25_low_power_packed,hold_slack_ns,0.005086
cfr_1g25_low_power_packed,period_ns,0.8
cfr_1g25_low_power_packed,power_mw,57.8758
cfr_1g25_low_power_packed,setup_slack_ns,0.02957
cfr_1g25_low_power_packed,symbol_cycles_uncontended,33288
cfr_1g25_low_power_packed,synth_cells,51145
cfr_1g25_low_power_packed,timed_endpoints,39600
cfr_1g25_low_power_packed,wire_length_um,349326
cfr_1g25_low_power_spares,bench_high_clip_growth,-990
cfr_1g25_low_power_spares,bench_iterations,6
cfr_1g25_low_power_spares,bench_scaler_stall_cycles,0
cfr_1g25_low_power_spares,bench_symbol_cycles,33288
cfr_1g25_low_power_spares,cell_area_um2,8419.8
cfr_1g25_low_power_spares,core_area_um2,29280.6
cfr_1g25_low_power_spares,die_area_um2,30782.7
cfr_1g25_low_power_spares,excepted_endpoints,0
cfr_1g25_low_power_spares,exceptions,2
cfr_1g25_low_power_spares,hold_slack_ns,0.0071
cfr_1g25_low_power_spares,period_ns,0.8
cfr_1g25_low_power_spares,power_mw,56.2357
cfr_1g25_low_power_spares,setup_slack_ns,0.02509
cfr_1g25_low_power_spares,symbol_cycles_uncontended,33288
cfr_1g25_low_power_spares,synth_cells,51065
cfr_1g25_low_power_spares,timed_endpoints,39492
cfr_1g25_low_power_spares,wire_length_um,340432
cfr_1g25_low_power_stop_event,bench_high_clip_growth,-990
cfr_1g25_low_power_stop_event,bench_iterations,6
cfr_1g25_low_power_stop_event,bench_scaler_stall_cycles,0
cfr_1g25_low_power_stop_event,bench_symbol_cycles,33288
cfr_1g25_low_power_stop_event,cell_area_um2,8419.8
cfr_1g25_low_power_stop_event,core_area_um2,29280.6
cfr_1g25_low_power_stop_event,die_area_um2,30782.7
cfr_1g25_low_power_stop_event,excepted_endpoints,0
cfr_1g25_low_power_stop_event,exceptions,2
cfr_1g25_low_power_stop_event,hold_slack_ns,0.0071
cfr_1g25_low_power_stop_event,period_ns,0.8
cfr_1g25_low_power_stop_event,power_mw,56.2362
cfr_1g25_low_power_stop_event,setup_slack_ns,0.02509
cfr_1g25_low_power_stop_event,symbol_cycles_uncontended,33288
cfr_1g25_low_power_stop_event,synth_cells,51565
cfr_1g25_low_power_stop_event,timed_endpoints,39502
cfr_1g25_low_power_stop_event,wire_length_um,340612
cfr_low_power,bench_high_clip_growth,-990
cfr_low_power,bench_iterations,6
cfr_low_power,bench_scaler_stall_cycles,0
cfr_low_power,bench_symbol_cycles,33288
cfr_low_power,cell_area_um2,8018.43
cfr_low_power,core_area_um2,29280.6
cfr_low_power,die_area_um2,30782.7
cfr_low_power,excepted_endpoints,0
cfr_low_power,exceptions,2
cfr_low_power,hold_slack_ns,0.007855
cfr_low_power,period_ns,0.889
cfr_low_power,power_mw,49.9842
cfr_low_power,setup_slack_ns,0.022688
cfr_low_power,symbol_cycles_uncontended,33288
cfr_low_power,synth_cells,48319
cfr_low_power,timed_endpoints,39280
cfr_low_power,wire_length_um,326035
cfr_step_scale,bench_high_clip_growth,-990
cfr_step_scale,bench_iterations,6
cfr_step_scale,bench_scaler_stall_cycles,0
cfr_step_scale,bench_symbol_cycles,33288
cfr_step_scale,cell_area_um2,8021.3
cfr_step_scale,core_area_um2,29280.6
cfr_step_scale,die_area_um2,30782.7
cfr_step_scale,excepted_endpoints,0
cfr_step_scale,exceptions,2
cfr_step_scale,hold_slack_ns,0.005912
cfr_step_scale,period_ns,0.889
cfr_step_scale,power_mw,68.259
cfr_step_scale,setup_slack_ns,0.029111
cfr_step_scale,symbol_cycles_uncontended,33288
cfr_step_scale,synth_cells,48610
cfr_step_scale,timed_endpoints,39262
cfr_step_scale,wire_length_um,335411
