name,figure,value
sbec,bench_bin_rate_pm,945
sbec,bench_cycles,11206
sbec,cell_area_um2,9994.82
sbec,core_area_um2,23759.6
sbec,die_area_um2,25404.6
sbec,excepted_endpoints,1956
sbec,exceptions,14
sbec,hold_slack_ns,0.010537
sbec,max_delays_ns,1.25
sbec,period_ns,1.25
sbec,power_mw,44.4142
sbec,setup_slack_ns,0.070088
sbec,synth_cells,51781
sbec,timed_endpoints,66856
sbec,wire_length_um,344436
