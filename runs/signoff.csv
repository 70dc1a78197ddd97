name,figure,value
psaltery_tte,bench_accepted_beats_per_kcycle,1000
psaltery_tte,bench_first_beat_latency_cycles,25
psaltery_tte,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte,cell_area_um2,12885
psaltery_tte,core_area_um2,47128.9
psaltery_tte,die_area_um2,48294.8
psaltery_tte,excepted_endpoints,340
psaltery_tte,exceptions,12
psaltery_tte,hold_slack_ns,0.004317
psaltery_tte,max_delays_ns,0.941
psaltery_tte,period_ns,0.941
psaltery_tte,power_mw,87.9064
psaltery_tte,setup_slack_ns,0.087167
psaltery_tte,synth_cells,52840
psaltery_tte,timed_endpoints,92717
psaltery_tte,wire_length_um,879309
psaltery_tte_compact,bench_accepted_beats_per_kcycle,1000
psaltery_tte_compact,bench_first_beat_latency_cycles,25
psaltery_tte_compact,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_compact,cell_area_um2,12999.4
psaltery_tte_compact,core_area_um2,38854.1
psaltery_tte_compact,die_area_um2,39913.1
psaltery_tte_compact,excepted_endpoints,340
psaltery_tte_compact,exceptions,12
psaltery_tte_compact,hold_slack_ns,0.002354
psaltery_tte_compact,max_delays_ns,0.941
psaltery_tte_compact,period_ns,0.941
psaltery_tte_compact,power_mw,86.7913
psaltery_tte_compact,setup_slack_ns,0.099475
psaltery_tte_compact,synth_cells,53772
psaltery_tte_compact,timed_endpoints,92391
psaltery_tte_compact,wire_length_um,889320
psaltery_tte_compact_eco,bench_accepted_beats_per_kcycle,1000
psaltery_tte_compact_eco,bench_first_beat_latency_cycles,25
psaltery_tte_compact_eco,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_compact_eco,cell_area_um2,12999.4
psaltery_tte_compact_eco,core_area_um2,38854.1
psaltery_tte_compact_eco,die_area_um2,39913.1
psaltery_tte_compact_eco,excepted_endpoints,340
psaltery_tte_compact_eco,exceptions,12
psaltery_tte_compact_eco,hold_slack_ns,0.002354
psaltery_tte_compact_eco,max_delays_ns,0.941
psaltery_tte_compact_eco,period_ns,0.941
psaltery_tte_compact_eco,power_mw,86.7927
psaltery_tte_compact_eco,setup_slack_ns,0.099478
psaltery_tte_compact_eco,synth_cells,53359
psaltery_tte_compact_eco,timed_endpoints,92393
psaltery_tte_compact_eco,wire_length_um,889787
psaltery_tte_eco,bench_accepted_beats_per_kcycle,1000
psaltery_tte_eco,bench_first_beat_latency_cycles,25
psaltery_tte_eco,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_eco,cell_area_um2,13053.5
psaltery_tte_eco,core_area_um2,47128.9
psaltery_tte_eco,die_area_um2,48294.8
psaltery_tte_eco,excepted_endpoints,340
psaltery_tte_eco,exceptions,12
psaltery_tte_eco,hold_slack_ns,0.002946
psaltery_tte_eco,max_delays_ns,0.941
psaltery_tte_eco,period_ns,0.941
psaltery_tte_eco,power_mw,88.5036
psaltery_tte_eco,setup_slack_ns,0.021957
psaltery_tte_eco,synth_cells,52840
psaltery_tte_eco,timed_endpoints,92717
psaltery_tte_eco,wire_length_um,880331
psaltery_tte_fast,bench_accepted_beats_per_kcycle,1000
psaltery_tte_fast,bench_first_beat_latency_cycles,25
psaltery_tte_fast,bench_recovery_worst_beats_per_kcycle,1000
psaltery_tte_fast,cell_area_um2,13023.7
psaltery_tte_fast,core_area_um2,47128.9
psaltery_tte_fast,die_area_um2,48294.8
psaltery_tte_fast,excepted_endpoints,340
psaltery_tte_fast,exceptions,12
psaltery_tte_fast,hold_slack_ns,0.005075
psaltery_tte_fast,max_delays_ns,0.833
psaltery_tte_fast,period_ns,0.833
psaltery_tte_fast,power_mw,98.3193
psaltery_tte_fast,setup_slack_ns,0.064519
psaltery_tte_fast,synth_cells,53592
psaltery_tte_fast,timed_endpoints,92629
psaltery_tte_fast,wire_length_um,907766
