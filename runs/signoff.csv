name,figure,value
srch,bench_search_cycles,383842
srch,cell_area_um2,1.05956e+06
srch,core_area_um2,5.39899e+06
srch,die_area_um2,5.50082e+06
srch,excepted_endpoints,468
srch,exceptions,22
srch,hold_slack_ns,0.07833
srch,max_delays_ns,6
srch,period_ns,9.3
srch,power_mw,215.524
srch,setup_slack_ns,0.306426
srch,synth_cells,84085
srch,timed_endpoints,131657
srch,wire_length_um,4.3001e+06
