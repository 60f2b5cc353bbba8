name,figure,value
tdu_slice,bench_hot_choices_per_kcycle,1000
tdu_slice,bench_latency_max_cycles,11
tdu_slice,bench_sustained_from_ns,1269
tdu_slice,bench_sustained_to_ns,3285
tdu_slice,bench_tokens_per_kcycle,1000
tdu_slice,cell_area_um2,2487.3
tdu_slice,core_area_um2,5889.85
tdu_slice,die_area_um2,6227.06
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.00416
tdu_slice,period_ns,1.25
tdu_slice,power_mw,15.0645
tdu_slice,setup_slack_ns,0.015609
tdu_slice,synth_cells,19773
tdu_slice,timed_endpoints,8646
tdu_slice,wire_length_um,117820
