name,figure,value
capon_bf,bench_dwell_cycles,38355
capon_bf,bench_dwell_cycles_back_to_back,40170
capon_bf,bench_loop_cycles_one_gate,48
capon_bf,bench_loop_cycles_two_gates,33
capon_bf,bench_update_cycles,32
capon_bf,bench_update_cycles_two_gates,32
capon_bf,bench_workload_end_ns,330124
capon_bf,bench_workload_start_ns,3722
capon_bf,cell_area_um2,1.69444e+06
capon_bf,core_area_um2,4.88307e+06
capon_bf,die_area_um2,4.98053e+06
capon_bf,excepted_endpoints,7430
capon_bf,exceptions,22
capon_bf,hold_slack_ns,0.076736
capon_bf,max_delays_ns,8.51
capon_bf,period_ns,8.51
capon_bf,power_mw,64.9916
capon_bf,setup_slack_ns,0.124175
capon_bf,synth_cells,87900
capon_bf,timed_endpoints,77204
capon_bf,wire_length_um,8.38214e+06
