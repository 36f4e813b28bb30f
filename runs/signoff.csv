name,figure,value
dmm,bench_cycles,5229
dmm,bench_narrow_bound_parents_per_cycle,1.546
dmm,bench_narrow_mean_parents,10.823
dmm,bench_narrow_parents_per_cycle,1.545
dmm,bench_narrow_parents_per_cycle_window_end_ns,2142.5
dmm,bench_narrow_parents_per_cycle_window_start_ns,490.5
dmm,bench_parents_per_cycle,1.952
dmm,bench_parents_per_cycle_window_end_ns,4794.5
dmm,bench_parents_per_cycle_window_start_ns,490.5
dmm,cell_area_um2,9451.28
dmm,core_area_um2,30203.2
dmm,die_area_um2,31744.7
dmm,excepted_endpoints,0
dmm,exceptions,2
dmm,hold_slack_ns,0.006142
dmm,period_ns,1
dmm,power_mw,64.3712
dmm,setup_slack_ns,0.026741
dmm,synth_cells,59497
dmm,timed_endpoints,46043
dmm,wire_length_um,412154
dmm_eco,bench_cycles,5229
dmm_eco,bench_narrow_bound_parents_per_cycle,1.546
dmm_eco,bench_narrow_mean_parents,10.823
dmm_eco,bench_narrow_parents_per_cycle,1.545
dmm_eco,bench_narrow_parents_per_cycle_window_end_ns,2142.5
dmm_eco,bench_narrow_parents_per_cycle_window_start_ns,490.5
dmm_eco,bench_parents_per_cycle,1.952
dmm_eco,bench_parents_per_cycle_window_end_ns,4794.5
dmm_eco,bench_parents_per_cycle_window_start_ns,490.5
dmm_eco,cell_area_um2,9451.28
dmm_eco,core_area_um2,30203.2
dmm_eco,die_area_um2,31744.7
dmm_eco,excepted_endpoints,0
dmm_eco,exceptions,2
dmm_eco,hold_slack_ns,0.006519
dmm_eco,period_ns,1
dmm_eco,power_mw,64.3789
dmm_eco,setup_slack_ns,0.026733
dmm_eco,synth_cells,59324
dmm_eco,timed_endpoints,46055
dmm_eco,wire_length_um,413271
