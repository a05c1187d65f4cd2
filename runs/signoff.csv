name,figure,value
srch,bench_search_cycles,383842
srch,cell_area_um2,1.11114e+06
srch,core_area_um2,5.39899e+06
srch,die_area_um2,5.50082e+06
srch,excepted_endpoints,468
srch,exceptions,20
srch,hold_slack_ns,0.066134
srch,max_delays_ns,6
srch,period_ns,9.3
srch,power_mw,175.099
srch,setup_slack_ns,0.04209
srch,synth_cells,85037
srch,timed_endpoints,174132
srch,wire_length_um,4.70592e+06
srch-bridge,bench_search_cycles,383842
srch-bridge,cell_area_um2,1.1021e+06
srch-bridge,core_area_um2,5.39899e+06
srch-bridge,die_area_um2,5.50082e+06
srch-bridge,excepted_endpoints,470
srch-bridge,exceptions,22
srch-bridge,hold_slack_ns,0.015916
srch-bridge,max_delays_ns,6
srch-bridge,period_ns,9.3
srch-bridge,power_mw,173.015
srch-bridge,setup_slack_ns,0.160993
srch-bridge,synth_cells,84118
srch-bridge,timed_endpoints,132177
srch-bridge,wire_length_um,4.73451e+06
srch-refused,bench_search_cycles,383842
srch-refused,cell_area_um2,1.1021e+06
srch-refused,core_area_um2,5.39899e+06
srch-refused,die_area_um2,5.50082e+06
srch-refused,excepted_endpoints,468
srch-refused,exceptions,22
srch-refused,hold_slack_ns,0.015916
srch-refused,max_delays_ns,6
srch-refused,period_ns,9.3
srch-refused,power_mw,173.014
srch-refused,setup_slack_ns,0.164146
srch-refused,synth_cells,84555
srch-refused,timed_endpoints,132176
srch-refused,wire_length_um,4.734e+06
