name,figure,value
capon_bf,cell_area_um2,1.65321e+06
capon_bf,core_area_um2,4.88307e+06
capon_bf,die_area_um2,4.98053e+06
capon_bf,hold_slack_ns,0.114477
capon_bf,period_ns,8.51
capon_bf,power_mw,66.812
capon_bf,setup_slack_ns,-0.42946
capon_bf,synth_cells,86178
capon_bf,wire_length_um,7.92178e+06
