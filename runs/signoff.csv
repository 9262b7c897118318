name,figure,value
capon_bf,bench_dwell_cycles,38544
capon_bf,bench_dwell_cycles_back_to_back,39792
capon_bf,bench_loop_cycles_one_gate,42
capon_bf,bench_loop_cycles_two_gates,32
capon_bf,bench_update_cycles,32
capon_bf,bench_update_cycles_two_gates,32
capon_bf,bench_workload_end_ns,331733
capon_bf,bench_workload_start_ns,3722
capon_bf,cell_area_um2,1.47549e+06
capon_bf,core_area_um2,4.51513e+06
capon_bf,die_area_um2,4.60887e+06
capon_bf,excepted_endpoints,35354
capon_bf,exceptions,23
capon_bf,hold_slack_ns,0.075356
capon_bf,max_delays_ns,48.51
capon_bf,period_ns,8.51
capon_bf,power_mw,59.8364
capon_bf,setup_slack_ns,0.034491
capon_bf,synth_cells,75535
capon_bf,timed_endpoints,75217
capon_bf,wire_length_um,8.76091e+06
capon_bf_eco,bench_dwell_cycles,38544
capon_bf_eco,bench_dwell_cycles_back_to_back,39792
capon_bf_eco,bench_loop_cycles_one_gate,42
capon_bf_eco,bench_loop_cycles_two_gates,32
capon_bf_eco,bench_update_cycles,32
capon_bf_eco,bench_update_cycles_two_gates,32
capon_bf_eco,bench_workload_end_ns,331733
capon_bf_eco,bench_workload_start_ns,3722
capon_bf_eco,cell_area_um2,1.50288e+06
capon_bf_eco,core_area_um2,4.51513e+06
capon_bf_eco,die_area_um2,4.60887e+06
capon_bf_eco,excepted_endpoints,36150
capon_bf_eco,exceptions,23
capon_bf_eco,hold_slack_ns,0.080738
capon_bf_eco,max_delays_ns,48.51
capon_bf_eco,period_ns,8.51
capon_bf_eco,power_mw,60.9191
capon_bf_eco,setup_slack_ns,0.303403
capon_bf_eco,synth_cells,76001
capon_bf_eco,timed_endpoints,76465
capon_bf_eco,wire_length_um,8.80899e+06
