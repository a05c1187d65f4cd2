name,figure,value
srch,bench_search_cycles,383842
srch,cell_area_um2,1.0784e+06
srch,core_area_um2,5.39899e+06
srch,die_area_um2,5.50082e+06
srch,excepted_endpoints,468
srch,exceptions,22
srch,hold_slack_ns,0.036663
srch,max_delays_ns,6
srch,period_ns,9.3
srch,power_mw,168.446
srch,setup_slack_ns,0.105148
srch,synth_cells,84712
srch,timed_endpoints,132170
srch,wire_length_um,4.62083e+06
