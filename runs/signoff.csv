name,figure,value
sbec,bench_bin_rate_pm,944
sbec,bench_cycles,11214
sbec,cell_area_um2,10446.2
sbec,core_area_um2,23759.6
sbec,die_area_um2,25404.6
sbec,excepted_endpoints,1948
sbec,exceptions,14
sbec,hold_slack_ns,0.011654
sbec,max_delays_ns,1.25
sbec,period_ns,1.25
sbec,power_mw,29.9498
sbec,setup_slack_ns,0.201195
sbec,synth_cells,53154
sbec,timed_endpoints,69062
sbec,wire_length_um,333625
sbec_1g,bench_bin_rate_pm,944
sbec_1g,bench_cycles,11226
sbec_1g,cell_area_um2,10446.2
sbec_1g,core_area_um2,23759.6
sbec_1g,die_area_um2,25404.6
sbec_1g,excepted_endpoints,1948
sbec_1g,exceptions,14
sbec_1g,hold_slack_ns,0.011654
sbec_1g,max_delays_ns,1
sbec_1g,period_ns,1
sbec_1g,power_mw,37.1185
sbec_1g,setup_slack_ns,0.013086
sbec_1g,synth_cells,53154
sbec_1g,timed_endpoints,69062
sbec_1g,wire_length_um,333625
sbec_eco1,bench_bin_rate_pm,945
sbec_eco1,bench_cycles,11206
sbec_eco1,cell_area_um2,10157.2
sbec_eco1,core_area_um2,23759.6
sbec_eco1,die_area_um2,25404.6
sbec_eco1,excepted_endpoints,1960
sbec_eco1,exceptions,14
sbec_eco1,hold_slack_ns,0.012113
sbec_eco1,max_delays_ns,1.25
sbec_eco1,period_ns,1.25
sbec_eco1,power_mw,45.1417
sbec_eco1,setup_slack_ns,0.068291
sbec_eco1,synth_cells,98215
sbec_eco1,timed_endpoints,67082
sbec_eco1,wire_length_um,362920
sbec_eco2,bench_bin_rate_pm,945
sbec_eco2,bench_cycles,11206
sbec_eco2,cell_area_um2,10153.9
sbec_eco2,core_area_um2,23759.6
sbec_eco2,die_area_um2,25404.6
sbec_eco2,excepted_endpoints,1948
sbec_eco2,exceptions,14
sbec_eco2,hold_slack_ns,0.010692
sbec_eco2,max_delays_ns,1.25
sbec_eco2,period_ns,1.25
sbec_eco2,power_mw,29.6907
sbec_eco2,setup_slack_ns,0.108112
sbec_eco2,synth_cells,97610
sbec_eco2,timed_endpoints,67294
sbec_eco2,wire_length_um,357924
sbec_wide,bench_bin_rate_pm,944
sbec_wide,bench_cycles,11214
sbec_wide,cell_area_um2,10337.1
sbec_wide,core_area_um2,24006.1
sbec_wide,die_area_um2,25353
sbec_wide,excepted_endpoints,1948
sbec_wide,exceptions,14
sbec_wide,hold_slack_ns,0.011327
sbec_wide,max_delays_ns,1.25
sbec_wide,period_ns,1.25
sbec_wide,power_mw,30.0819
sbec_wide,setup_slack_ns,0.081115
sbec_wide,synth_cells,53230
sbec_wide,timed_endpoints,69106
sbec_wide,wire_length_um,363266
