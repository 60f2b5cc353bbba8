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
tdu_slice,bench_links_beside_P10_cycles,36
tdu_slice,bench_links_beside_P10_status,0
tdu_slice,bench_links_beside_P12_cycles,34
tdu_slice,bench_links_beside_P12_status,0
tdu_slice,bench_links_beside_P16_cycles,30
tdu_slice,bench_links_beside_P16_status,0
tdu_slice,bench_links_busy_D44_P40_worst_cycles,11
tdu_slice,bench_links_busy_D44_P64_worst_cycles,11
tdu_slice,bench_links_busy_D56_P40_worst_cycles,11
tdu_slice,bench_links_busy_D56_P64_worst_cycles,11
tdu_slice,bench_links_far_choices_L128,0
tdu_slice,bench_links_far_choices_L16,0
tdu_slice,bench_links_far_choices_L24,0
tdu_slice,bench_links_far_choices_L32,0
tdu_slice,bench_links_far_choices_L48,0
tdu_slice,bench_links_far_choices_L64,0
tdu_slice,bench_links_far_choices_L79,0
tdu_slice,bench_links_first_burst_late_starts,0
tdu_slice,bench_links_first_burst_worst_cycles,11
tdu_slice,bench_links_hot_choices,1293
tdu_slice,bench_links_hot_cycles,1293
tdu_slice,bench_links_hot_far_choices,0
tdu_slice,bench_links_near_worst_cycles,11
tdu_slice,bench_links_passed_over_device,18
tdu_slice,bench_links_recall_idle_cycles,38
tdu_slice,bench_links_rewritten_far_choices_L24,0
tdu_slice,bench_links_unwritten_far_choices_L24,7
tdu_slice,bench_links_unwritten_worst_cycles,11
tdu_slice,bench_sustained_from_ns,991
tdu_slice,bench_sustained_to_ns,6008
tdu_slice,bench_tokens_per_kcycle,1000
tdu_slice,cell_area_um2,2554.37
tdu_slice,core_area_um2,5621.11
tdu_slice,die_area_um2,5951.32
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,2
tdu_slice,hold_slack_ns,0.008461
tdu_slice,period_ns,1.25
tdu_slice,power_mw,15.1505
tdu_slice,setup_slack_ns,0.010314
tdu_slice,synth_cells,19997
tdu_slice,timed_endpoints,8666
tdu_slice,wire_length_um,124695
tdu_slice_eco,bench_hot_choices_per_kcycle,1000
tdu_slice_eco,bench_latency_max_cycles,11
tdu_slice_eco,bench_links_beside_P10_cycles,36
tdu_slice_eco,bench_links_beside_P10_status,0
tdu_slice_eco,bench_links_beside_P12_cycles,34
tdu_slice_eco,bench_links_beside_P12_status,0
tdu_slice_eco,bench_links_beside_P16_cycles,30
tdu_slice_eco,bench_links_beside_P16_status,0
tdu_slice_eco,bench_links_busy_D44_P40_worst_cycles,11
tdu_slice_eco,bench_links_busy_D44_P64_worst_cycles,11
tdu_slice_eco,bench_links_busy_D56_P40_worst_cycles,11
tdu_slice_eco,bench_links_busy_D56_P64_worst_cycles,11
tdu_slice_eco,bench_links_far_choices_L128,0
tdu_slice_eco,bench_links_far_choices_L16,0
tdu_slice_eco,bench_links_far_choices_L24,0
tdu_slice_eco,bench_links_far_choices_L32,0
tdu_slice_eco,bench_links_far_choices_L48,0
tdu_slice_eco,bench_links_far_choices_L64,0
tdu_slice_eco,bench_links_far_choices_L79,0
tdu_slice_eco,bench_links_first_burst_late_starts,0
tdu_slice_eco,bench_links_first_burst_worst_cycles,11
tdu_slice_eco,bench_links_hot_choices,1293
tdu_slice_eco,bench_links_hot_cycles,1293
tdu_slice_eco,bench_links_hot_far_choices,0
tdu_slice_eco,bench_links_near_worst_cycles,11
tdu_slice_eco,bench_links_passed_over_device,18
tdu_slice_eco,bench_links_recall_idle_cycles,38
tdu_slice_eco,bench_links_rewritten_far_choices_L24,0
tdu_slice_eco,bench_links_unwritten_far_choices_L24,7
tdu_slice_eco,bench_links_unwritten_worst_cycles,11
tdu_slice_eco,bench_sustained_from_ns,991
tdu_slice_eco,bench_sustained_to_ns,6008
tdu_slice_eco,bench_tokens_per_kcycle,1000
tdu_slice_eco,cell_area_um2,2554.52
tdu_slice_eco,core_area_um2,5621.11
tdu_slice_eco,die_area_um2,5951.32
tdu_slice_eco,excepted_endpoints,0
tdu_slice_eco,exceptions,2
tdu_slice_eco,hold_slack_ns,0.008427
tdu_slice_eco,period_ns,1.25
tdu_slice_eco,power_mw,15.1969
tdu_slice_eco,setup_slack_ns,0.009789
tdu_slice_eco,synth_cells,19997
tdu_slice_eco,timed_endpoints,8666
tdu_slice_eco,wire_length_um,124731
