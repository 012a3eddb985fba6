name,figure,value
sbec,bench_bin_rate_pm,945
sbec,bench_cycles,11206
sbec,cell_area_um2,10059.3
sbec,core_area_um2,23739.2
sbec,die_area_um2,25004.1
sbec,excepted_endpoints,1952
sbec,exceptions,14
sbec,hold_slack_ns,0.01124
sbec,max_delays_ns,1.25
sbec,period_ns,1.25
sbec,power_mw,44.6035
sbec,setup_slack_ns,0.076854
sbec,synth_cells,51581
sbec,timed_endpoints,66848
sbec,wire_length_um,346483
