name,figure,value
lrx_lane,bench_em_iteration_cycles,160
lrx_lane,bench_fit_cycles,960
lrx_lane,cell_area_um2,508357
lrx_lane,core_area_um2,970189
lrx_lane,die_area_um2,982186
lrx_lane,excepted_endpoints,770
lrx_lane,exceptions,18
lrx_lane,hold_slack_ns,0.052067
lrx_lane,max_delays_ns,15.1428
lrx_lane,period_ns,7.1428
lrx_lane,power_mw,29.9554
lrx_lane,setup_slack_ns,0.277943
lrx_lane,synth_cells,15569
lrx_lane,timed_endpoints,21108
lrx_lane,wire_length_um,1.324e+06
lrx_top,bench_em_iteration_cycles,160
lrx_top,bench_fit_cycles,960
lrx_top,cell_area_um2,623243
lrx_top,core_area_um2,6.78254e+06
lrx_top,die_area_um2,6.80553e+06
lrx_top,excepted_endpoints,2916
lrx_top,exceptions,24
lrx_top,hold_slack_ns,0.050583
lrx_top,max_delays_ns,35.1428
lrx_top,period_ns,7.1428
lrx_top,power_mw,169.944
lrx_top,setup_slack_ns,0.213997
lrx_top,synth_cells,24999
lrx_top,timed_endpoints,25552
lrx_top,wire_length_um,2.46222e+06
