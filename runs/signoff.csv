name,figure,value
psaltery_tte,bench_accepted_beats_per_kcycle,1000
psaltery_tte,bench_first_beat_latency_cycles,25
psaltery_tte,bench_recovery_0_beats_per_kcycle,996
psaltery_tte,bench_recovery_1_beats_per_kcycle,998
psaltery_tte,bench_recovery_2_beats_per_kcycle,994
psaltery_tte,bench_recovery_3_beats_per_kcycle,996
psaltery_tte,bench_recovery_4_beats_per_kcycle,996
psaltery_tte,bench_recovery_5_beats_per_kcycle,971
psaltery_tte,cell_area_um2,12556.4
psaltery_tte,core_area_um2,47128.9
psaltery_tte,die_area_um2,48294.8
psaltery_tte,excepted_endpoints,340
psaltery_tte,exceptions,12
psaltery_tte,hold_slack_ns,0.004975
psaltery_tte,max_delays_ns,0.941
psaltery_tte,period_ns,0.941
psaltery_tte,power_mw,80.7248
psaltery_tte,setup_slack_ns,0.07695
psaltery_tte,synth_cells,52912
psaltery_tte,timed_endpoints,89817
psaltery_tte,wire_length_um,895759
