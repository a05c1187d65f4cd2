name,figure,value
srch,bench_search_cycles,383842
srch,cell_area_um2,1.05724e+06
srch,core_area_um2,5.39899e+06
srch,die_area_um2,5.50082e+06
srch,excepted_endpoints,468
srch,exceptions,20
srch,hold_slack_ns,0.085063
srch,max_delays_ns,6
srch,period_ns,9.3
srch,power_mw,214.006
srch,setup_slack_ns,0.337364
srch,synth_cells,83921
srch,timed_endpoints,87815
srch,wire_length_um,4.19826e+06
