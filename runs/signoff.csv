name,figure,value
tdu,bench_hot_choices_per_kcycle,1000
tdu,bench_latency_max_cycles,11
tdu,bench_sustained_from_ns,1269
tdu,bench_sustained_to_ns,3285
tdu,bench_tokens_per_kcycle,1000
tdu,cell_area_um2,5216.51
tdu,core_area_um2,72055.7
tdu,die_area_um2,72466.2
tdu,excepted_endpoints,296
tdu,exceptions,8
tdu,hold_slack_ns,0.003272
tdu,max_delays_ns,11.25
tdu,period_ns,1.25
tdu,power_mw,128.514
tdu,setup_slack_ns,0.027151
tdu,synth_cells,26965
tdu,timed_endpoints,32990
tdu,wire_length_um,399004
tdu_eco,bench_hot_choices_per_kcycle,1000
tdu_eco,bench_latency_max_cycles,11
tdu_eco,bench_sustained_from_ns,1269
tdu_eco,bench_sustained_to_ns,3285
tdu_eco,bench_tokens_per_kcycle,1000
tdu_eco,cell_area_um2,5218.43
tdu_eco,core_area_um2,72055.7
tdu_eco,die_area_um2,72466.2
tdu_eco,excepted_endpoints,296
tdu_eco,exceptions,8
tdu_eco,hold_slack_ns,0.003651
tdu_eco,max_delays_ns,11.25
tdu_eco,period_ns,1.25
tdu_eco,power_mw,129.002
tdu_eco,setup_slack_ns,0.012559
tdu_eco,synth_cells,26965
tdu_eco,timed_endpoints,32990
tdu_eco,wire_length_um,398802
tdu_slice,bench_hot_choices_per_kcycle,1000
tdu_slice,bench_latency_max_cycles,11
tdu_slice,bench_sustained_from_ns,991
tdu_slice,bench_sustained_to_ns,6008
tdu_slice,bench_tokens_per_kcycle,1000
tdu_slice,cell_area_um2,2542.84
tdu_slice,core_area_um2,5621.11
tdu_slice,die_area_um2,5951.32
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.00698
tdu_slice,period_ns,1.25
tdu_slice,power_mw,15.0457
tdu_slice,setup_slack_ns,0.018056
tdu_slice,synth_cells,20012
tdu_slice,timed_endpoints,8666
tdu_slice,wire_length_um,122884
tdu_slice_eco,bench_hot_choices_per_kcycle,1000
tdu_slice_eco,bench_latency_max_cycles,11
tdu_slice_eco,bench_sustained_from_ns,991
tdu_slice_eco,bench_sustained_to_ns,6008
tdu_slice_eco,bench_tokens_per_kcycle,1000
tdu_slice_eco,cell_area_um2,2543.17
tdu_slice_eco,core_area_um2,5621.11
tdu_slice_eco,die_area_um2,5951.32
tdu_slice_eco,excepted_endpoints,0
tdu_slice_eco,exceptions,2
tdu_slice_eco,hold_slack_ns,0.006537
tdu_slice_eco,period_ns,1.25
tdu_slice_eco,power_mw,15.0924
tdu_slice_eco,setup_slack_ns,0.005509
tdu_slice_eco,synth_cells,20012
tdu_slice_eco,timed_endpoints,8666
tdu_slice_eco,wire_length_um,122881
