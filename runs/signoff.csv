name,figure,value
agu_slice,bench_cycles,5463
agu_slice,bench_peak_blocks_per_cycle,4
agu_slice,bench_sustained_blocks_per_cycle,3.632
agu_slice,cell_area_um2,3898.12
agu_slice,core_area_um2,23694.7
agu_slice,die_area_um2,24377
agu_slice,excepted_endpoints,0
agu_slice,exceptions,4
agu_slice,hold_slack_ns,0.013667
agu_slice,period_ns,0.9375
agu_slice,power_mw,84.3499
agu_slice,setup_slack_ns,0.017716
agu_slice,synth_cells,15834
agu_slice,timed_endpoints,21044
agu_slice,wire_length_um,325821
bootes_agu,bench_cycles,5492
bootes_agu,bench_peak_blocks_per_cycle,4
bootes_agu,bench_sustained_blocks_per_cycle,3.682
bootes_agu,cell_area_um2,9421.57
bootes_agu,core_area_um2,135411
bootes_agu,die_area_um2,136366
bootes_agu,excepted_endpoints,5551
bootes_agu,exceptions,31
bootes_agu,hold_slack_ns,0.007947
bootes_agu,max_delays_ns,12.1875
bootes_agu,period_ns,7.5
bootes_agu,power_mw,373.651
bootes_agu,setup_slack_ns,0.022605
bootes_agu,synth_cells,45463
bootes_agu,timed_endpoints,50720
bootes_agu,wire_length_um,864855
bootes_agu_eco,bench_cycles,5492
bootes_agu_eco,bench_peak_blocks_per_cycle,4
bootes_agu_eco,bench_sustained_blocks_per_cycle,3.682
bootes_agu_eco,cell_area_um2,9421.7
bootes_agu_eco,core_area_um2,135411
bootes_agu_eco,die_area_um2,136366
bootes_agu_eco,excepted_endpoints,5551
bootes_agu_eco,exceptions,31
bootes_agu_eco,hold_slack_ns,0.009816
bootes_agu_eco,max_delays_ns,12.1875
bootes_agu_eco,period_ns,7.5
bootes_agu_eco,power_mw,373.651
bootes_agu_eco,setup_slack_ns,0.010868
bootes_agu_eco,synth_cells,44634
bootes_agu_eco,timed_endpoints,50721
bootes_agu_eco,wire_length_um,864885
