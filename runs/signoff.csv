name,figure,value
psaltery_tte,bench_accepted_beats_per_kcycle,1000
psaltery_tte,bench_first_beat_latency_cycles,25
psaltery_tte,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte,cell_area_um2,12757.6
psaltery_tte,core_area_um2,47128.9
psaltery_tte,die_area_um2,48294.8
psaltery_tte,excepted_endpoints,340
psaltery_tte,exceptions,12
psaltery_tte,hold_slack_ns,0.004313
psaltery_tte,max_delays_ns,0.941
psaltery_tte,period_ns,0.941
psaltery_tte,power_mw,86.3566
psaltery_tte,setup_slack_ns,0.043992
psaltery_tte,synth_cells,53013
psaltery_tte,timed_endpoints,92681
psaltery_tte,wire_length_um,898193
psaltery_tte_compact,bench_accepted_beats_per_kcycle,1000
psaltery_tte_compact,bench_first_beat_latency_cycles,25
psaltery_tte_compact,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_compact,cell_area_um2,13081.3
psaltery_tte_compact,core_area_um2,38854.1
psaltery_tte_compact,die_area_um2,39913.1
psaltery_tte_compact,excepted_endpoints,340
psaltery_tte_compact,exceptions,12
psaltery_tte_compact,hold_slack_ns,0.004646
psaltery_tte_compact,max_delays_ns,0.941
psaltery_tte_compact,period_ns,0.941
psaltery_tte_compact,power_mw,87.8219
psaltery_tte_compact,setup_slack_ns,0.090305
psaltery_tte_compact,synth_cells,53528
psaltery_tte_compact,timed_endpoints,92481
psaltery_tte_compact,wire_length_um,883536
psaltery_tte_compact_eco,bench_accepted_beats_per_kcycle,1000
psaltery_tte_compact_eco,bench_first_beat_latency_cycles,25
psaltery_tte_compact_eco,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_compact_eco,cell_area_um2,12974.8
psaltery_tte_compact_eco,core_area_um2,38854.1
psaltery_tte_compact_eco,die_area_um2,39913.1
psaltery_tte_compact_eco,excepted_endpoints,340
psaltery_tte_compact_eco,exceptions,12
psaltery_tte_compact_eco,hold_slack_ns,0.002926
psaltery_tte_compact_eco,max_delays_ns,0.941
psaltery_tte_compact_eco,period_ns,0.941
psaltery_tte_compact_eco,power_mw,86.5617
psaltery_tte_compact_eco,setup_slack_ns,0.08754
psaltery_tte_compact_eco,synth_cells,53681
psaltery_tte_compact_eco,timed_endpoints,92363
psaltery_tte_compact_eco,wire_length_um,889368
psaltery_tte_eco,bench_accepted_beats_per_kcycle,1000
psaltery_tte_eco,bench_first_beat_latency_cycles,25
psaltery_tte_eco,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_eco,cell_area_um2,12929.6
psaltery_tte_eco,core_area_um2,47128.9
psaltery_tte_eco,die_area_um2,48294.8
psaltery_tte_eco,excepted_endpoints,340
psaltery_tte_eco,exceptions,12
psaltery_tte_eco,hold_slack_ns,0.002792
psaltery_tte_eco,max_delays_ns,0.941
psaltery_tte_eco,period_ns,0.941
psaltery_tte_eco,power_mw,86.9434
psaltery_tte_eco,setup_slack_ns,0.016827
psaltery_tte_eco,synth_cells,53013
psaltery_tte_eco,timed_endpoints,92681
psaltery_tte_eco,wire_length_um,899236
psaltery_tte_fast,bench_accepted_beats_per_kcycle,1000
psaltery_tte_fast,bench_first_beat_latency_cycles,25
psaltery_tte_fast,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_fast,cell_area_um2,12981.3
psaltery_tte_fast,core_area_um2,47128.9
psaltery_tte_fast,die_area_um2,48294.8
psaltery_tte_fast,excepted_endpoints,340
psaltery_tte_fast,exceptions,12
psaltery_tte_fast,hold_slack_ns,0.00545
psaltery_tte_fast,max_delays_ns,0.833
psaltery_tte_fast,period_ns,0.833
psaltery_tte_fast,power_mw,97.5787
psaltery_tte_fast,setup_slack_ns,0.072577
psaltery_tte_fast,synth_cells,53724
psaltery_tte_fast,timed_endpoints,92603
psaltery_tte_fast,wire_length_um,912807
