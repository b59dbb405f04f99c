name,figure,value
agu_slice,bench_cycles,5463
agu_slice,bench_peak_blocks_per_cycle,4
agu_slice,bench_sustained_blocks_per_cycle,3.632
agu_slice,cell_area_um2,3827.86
agu_slice,core_area_um2,22456.9
agu_slice,die_area_um2,23122.6
agu_slice,excepted_endpoints,0
agu_slice,exceptions,4
agu_slice,hold_slack_ns,-0.022076
agu_slice,period_ns,0.9375
agu_slice,power_mw,84.1984
agu_slice,setup_slack_ns,-0.011974
agu_slice,synth_cells,15834
agu_slice,timed_endpoints,21044
agu_slice,wire_length_um,331825
