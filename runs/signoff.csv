name,figure,value
delphinium_mmu,bench_clear_cycles,522
delphinium_mmu,bench_cycles,9053
delphinium_mmu,bench_hit_latency_cycles,6
delphinium_mmu,bench_hits_per_kcycle,1000
delphinium_mmu,bench_idle_begin_ns,2022
delphinium_mmu,bench_idle_end_ns,24242
delphinium_mmu,bench_invalidation_cycles,557
delphinium_mmu,bench_lookups_per_kcycle,1000
delphinium_mmu,bench_workload_begin_ns,3841
delphinium_mmu,bench_workload_end_ns,8285
delphinium_mmu,cell_area_um2,9043.07
delphinium_mmu,core_area_um2,34992
delphinium_mmu,die_area_um2,36405.7
delphinium_mmu,excepted_endpoints,1082
delphinium_mmu,exceptions,11
delphinium_mmu,hold_slack_ns,0.009447
delphinium_mmu,max_delays_ns,1.111
delphinium_mmu,period_ns,1.111
delphinium_mmu,power_mw,94.8288
delphinium_mmu,setup_slack_ns,0.023184
delphinium_mmu,synth_cells,47411
delphinium_mmu,timed_endpoints,46394
delphinium_mmu,wire_length_um,642123
delphinium_mmu_compact,bench_clear_cycles,522
delphinium_mmu_compact,bench_cycles,9053
delphinium_mmu_compact,bench_hit_latency_cycles,6
delphinium_mmu_compact,bench_hits_per_kcycle,1000
delphinium_mmu_compact,bench_idle_begin_ns,2022
delphinium_mmu_compact,bench_idle_end_ns,24242
delphinium_mmu_compact,bench_invalidation_cycles,557
delphinium_mmu_compact,bench_lookups_per_kcycle,1000
delphinium_mmu_compact,bench_workload_begin_ns,3841
delphinium_mmu_compact,bench_workload_end_ns,8285
delphinium_mmu_compact,cell_area_um2,9801.06
delphinium_mmu_compact,core_area_um2,30918.9
delphinium_mmu_compact,die_area_um2,32248.6
delphinium_mmu_compact,excepted_endpoints,1082
delphinium_mmu_compact,exceptions,11
delphinium_mmu_compact,hold_slack_ns,0.001565
delphinium_mmu_compact,max_delays_ns,1.111
delphinium_mmu_compact,period_ns,1.111
delphinium_mmu_compact,power_mw,95.8988
delphinium_mmu_compact,setup_slack_ns,0.028409
delphinium_mmu_compact,synth_cells,47411
delphinium_mmu_compact,timed_endpoints,46442
delphinium_mmu_compact,wire_length_um,631775
delphinium_mmu_eco,bench_clear_cycles,522
delphinium_mmu_eco,bench_cycles,9053
delphinium_mmu_eco,bench_hit_latency_cycles,6
delphinium_mmu_eco,bench_hits_per_kcycle,1000
delphinium_mmu_eco,bench_idle_begin_ns,2022
delphinium_mmu_eco,bench_idle_end_ns,24242
delphinium_mmu_eco,bench_invalidation_cycles,557
delphinium_mmu_eco,bench_lookups_per_kcycle,1000
delphinium_mmu_eco,bench_workload_begin_ns,3841
delphinium_mmu_eco,bench_workload_end_ns,8285
delphinium_mmu_eco,cell_area_um2,9180.17
delphinium_mmu_eco,core_area_um2,34992
delphinium_mmu_eco,die_area_um2,36405.7
delphinium_mmu_eco,excepted_endpoints,1082
delphinium_mmu_eco,exceptions,11
delphinium_mmu_eco,hold_slack_ns,0.007607
delphinium_mmu_eco,max_delays_ns,1.111
delphinium_mmu_eco,period_ns,1.111
delphinium_mmu_eco,power_mw,95.1283
delphinium_mmu_eco,setup_slack_ns,0.040093
delphinium_mmu_eco,synth_cells,58195
delphinium_mmu_eco,timed_endpoints,46394
delphinium_mmu_eco,wire_length_um,647140
delphinium_mmu_r1,bench_clear_cycles,522
delphinium_mmu_r1,bench_cycles,9053
delphinium_mmu_r1,bench_hit_latency_cycles,6
delphinium_mmu_r1,bench_hits_per_kcycle,1000
delphinium_mmu_r1,bench_idle_begin_ns,2022
delphinium_mmu_r1,bench_idle_end_ns,24242
delphinium_mmu_r1,bench_invalidation_cycles,557
delphinium_mmu_r1,bench_lookups_per_kcycle,1000
delphinium_mmu_r1,bench_workload_begin_ns,3841
delphinium_mmu_r1,bench_workload_end_ns,8285
delphinium_mmu_r1,cell_area_um2,9200.08
delphinium_mmu_r1,core_area_um2,34992
delphinium_mmu_r1,die_area_um2,36405.7
delphinium_mmu_r1,excepted_endpoints,1082
delphinium_mmu_r1,exceptions,11
delphinium_mmu_r1,hold_slack_ns,0.006703
delphinium_mmu_r1,max_delays_ns,1.111
delphinium_mmu_r1,period_ns,1.111
delphinium_mmu_r1,power_mw,95.1531
delphinium_mmu_r1,setup_slack_ns,0.045004
delphinium_mmu_r1,synth_cells,47549
delphinium_mmu_r1,timed_endpoints,46394
delphinium_mmu_r1,wire_length_um,654487
