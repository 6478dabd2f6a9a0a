name,figure,value
nzega_chn,bench_cycles,11446
nzega_chn,bench_output_samples_per_kcycle,1000
nzega_chn,bench_window_end_ns,9895
nzega_chn,bench_window_start_ns,7167
nzega_chn,cell_area_um2,1927.52
nzega_chn,cell_power_mw,6.37496
nzega_chn,core_area_um2,126918
nzega_chn,die_area_um2,127129
nzega_chn,excepted_endpoints,592
nzega_chn,exceptions,27
nzega_chn,hold_slack_ns,0.008503
nzega_chn,max_delays_ns,15.6444
nzega_chn,period_ns,0.8889
nzega_chn,power_mw,301.856
nzega_chn,setup_slack_ns,0.001936
nzega_chn,synth_cells,9734
nzega_chn,timed_endpoints,14005
nzega_chn,wire_length_um,149988
split_tree,bench_cycles,3821
split_tree,cell_area_um2,7791.79
split_tree,cell_power_mw,24.1202
split_tree,core_area_um2,25572.6
split_tree,die_area_um2,26270
split_tree,excepted_endpoints,0
split_tree,exceptions,1
split_tree,hold_slack_ns,0.008092
split_tree,period_ns,0.8889
split_tree,power_mw,61.8689
split_tree,setup_slack_ns,0.012071
split_tree,synth_cells,38571
split_tree,timed_endpoints,90027
split_tree,wire_length_um,427276
