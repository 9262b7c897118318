name,figure,value
capon_bf,bench_dwell_cycles,38544
capon_bf,bench_dwell_cycles_back_to_back,39792
capon_bf,bench_loop_cycles_one_gate,42
capon_bf,bench_loop_cycles_two_gates,32
capon_bf,bench_update_cycles,32
capon_bf,bench_update_cycles_two_gates,32
capon_bf,bench_workload_end_ns,331733
capon_bf,bench_workload_start_ns,3722
capon_bf,cell_area_um2,1.43223e+06
capon_bf,core_area_um2,4.51513e+06
capon_bf,die_area_um2,4.60887e+06
capon_bf,excepted_endpoints,6514
capon_bf,exceptions,22
capon_bf,hold_slack_ns,0.072572
capon_bf,max_delays_ns,8.51
capon_bf,period_ns,8.51
capon_bf,power_mw,62.2238
capon_bf,setup_slack_ns,0.217344
capon_bf,synth_cells,75841
capon_bf,timed_endpoints,64880
capon_bf,wire_length_um,7.56223e+06
