name,figure,value
lrx_lane,bench_em_iteration_cycles,160
lrx_lane,bench_fit_cycles,960
lrx_lane,cell_area_um2,475215
lrx_lane,core_area_um2,970189
lrx_lane,die_area_um2,982186
lrx_lane,excepted_endpoints,734
lrx_lane,exceptions,18
lrx_lane,hold_slack_ns,0.051468
lrx_lane,max_delays_ns,15.1428
lrx_lane,period_ns,7.1428
lrx_lane,power_mw,34.3778
lrx_lane,setup_slack_ns,0.142488
lrx_lane,synth_cells,14180
lrx_lane,timed_endpoints,20707
lrx_lane,wire_length_um,1.08689e+06
lrx_top,bench_em_iteration_cycles,160
lrx_top,bench_fit_cycles,960
lrx_top,cell_area_um2,620586
lrx_top,core_area_um2,6.78254e+06
lrx_top,die_area_um2,6.80553e+06
lrx_top,excepted_endpoints,2840
lrx_top,exceptions,24
lrx_top,hold_slack_ns,0.040034
lrx_top,max_delays_ns,35.1428
lrx_top,period_ns,7.1428
lrx_top,power_mw,187.442
lrx_top,setup_slack_ns,0.17622
lrx_top,synth_cells,24838
lrx_top,timed_endpoints,25361
lrx_top,wire_length_um,2.46642e+06
