name,figure,value
split_tree,bench_cycles,3821
split_tree,cell_area_um2,7807.79
split_tree,core_area_um2,25572.6
split_tree,die_area_um2,26270
split_tree,excepted_endpoints,0
split_tree,exceptions,1
split_tree,hold_slack_ns,0.006864
split_tree,period_ns,0.8889
split_tree,power_mw,65.5607
split_tree,setup_slack_ns,0.027706
split_tree,synth_cells,39970
split_tree,timed_endpoints,57198
split_tree,wire_length_um,415858
