name,figure,value
tse_slice,bench_linked_search_cycles,524
tse_slice,bench_pruned_linked_search_cycles,74
tse_slice,bench_pruned_search_cycles,77
tse_slice,bench_search_beats,236
tse_slice,bench_search_cycles,526
tse_slice,bench_search_end_ns,66116.2
tse_slice,bench_search_start_ns,62152.5
tse_slice,cell_area_um2,414721
tse_slice,core_area_um2,1.29817e+06
tse_slice,die_area_um2,1.31547e+06
tse_slice,excepted_endpoints,0
tse_slice,exceptions,4
tse_slice,hold_slack_ns,0.055851
tse_slice,period_ns,7.5
tse_slice,power_mw,25.6675
tse_slice,setup_slack_ns,0.30269
tse_slice,synth_cells,12907
tse_slice,timed_endpoints,23502
tse_slice,wire_length_um,1.25342e+06
tse_top,bench_linked_search_cycles,524
tse_top,bench_pruned_linked_search_cycles,74
tse_top,bench_pruned_search_cycles,77
tse_top,bench_search_beats,236
tse_top,bench_search_cycles,526
tse_top,bench_search_end_ns,66116.2
tse_top,bench_search_start_ns,62152.5
tse_top,cell_area_um2,985315
tse_top,core_area_um2,7.39785e+06
tse_top,die_area_um2,7.84451e+06
tse_top,excepted_endpoints,12646
tse_top,exceptions,9
tse_top,hold_slack_ns,0.045237
tse_top,max_delays_ns,72.5
tse_top,period_ns,7.5
tse_top,power_mw,159.546
tse_top,setup_slack_ns,0.143226
tse_top,synth_cells,33087
tse_top,timed_endpoints,43294
tse_top,wire_length_um,5.41066e+06
tse_top_eco1,bench_linked_search_cycles,524
tse_top_eco1,bench_pruned_linked_search_cycles,74
tse_top_eco1,bench_pruned_search_cycles,77
tse_top_eco1,bench_search_beats,236
tse_top_eco1,bench_search_cycles,526
tse_top_eco1,bench_search_end_ns,66116.2
tse_top_eco1,bench_search_start_ns,62152.5
tse_top_eco1,cell_area_um2,992061
tse_top_eco1,core_area_um2,7.39785e+06
tse_top_eco1,die_area_um2,7.84451e+06
tse_top_eco1,excepted_endpoints,12672
tse_top_eco1,exceptions,8
tse_top_eco1,hold_slack_ns,0.035054
tse_top_eco1,max_delays_ns,67.5
tse_top_eco1,period_ns,7.5
tse_top_eco1,power_mw,160.121
tse_top_eco1,setup_slack_ns,0.034301
tse_top_eco1,synth_cells,33220
tse_top_eco1,timed_endpoints,43322
tse_top_eco1,wire_length_um,5.4601e+06
