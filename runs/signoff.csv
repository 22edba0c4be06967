name,figure,value
lrx_lane,bench_em_iteration_cycles,160
lrx_lane,bench_fit_cycles,960
lrx_lane,cell_area_um2,506406
lrx_lane,core_area_um2,970189
lrx_lane,die_area_um2,982186
lrx_lane,excepted_endpoints,726
lrx_lane,exceptions,18
lrx_lane,hold_slack_ns,0.022719
lrx_lane,max_delays_ns,15.1428
lrx_lane,period_ns,7.1428
lrx_lane,power_mw,25.8701
lrx_lane,setup_slack_ns,0.578869
lrx_lane,synth_cells,15638
lrx_lane,timed_endpoints,21042
lrx_lane,wire_length_um,1.16905e+06
