name,figure,value
pgd,bench_apb_max_wait_cycles,2
pgd,bench_iteration_cycles,551
pgd,bench_loop_freq_error_hz,3.39
pgd,bench_loop_timing_error_samples,0.2298
pgd,bench_ssb_latency_cycles,569
pgd,cell_area_um2,15118.8
pgd,core_area_um2,46985.8
pgd,die_area_um2,47953.1
pgd,excepted_endpoints,3124
pgd,exceptions,7
pgd,hold_slack_ns,0.004121
pgd,max_delays_ns,10.941
pgd,period_ns,0.941
pgd,power_mw,43.4288
pgd,setup_slack_ns,0.059887
pgd,synth_cells,88954
pgd,timed_endpoints,103231
pgd,wire_length_um,692421
pgd_compact,bench_apb_max_wait_cycles,2
pgd_compact,bench_iteration_cycles,551
pgd_compact,bench_loop_freq_error_hz,3.39
pgd_compact,bench_loop_timing_error_samples,0.2298
pgd_compact,bench_ssb_latency_cycles,569
pgd_compact,cell_area_um2,15250.3
pgd_compact,core_area_um2,37366.3
pgd_compact,die_area_um2,38229.2
pgd_compact,excepted_endpoints,3124
pgd_compact,exceptions,7
pgd_compact,hold_slack_ns,0.004599
pgd_compact,max_delays_ns,10.941
pgd_compact,period_ns,0.941
pgd_compact,power_mw,43.5278
pgd_compact,setup_slack_ns,0.04667
pgd_compact,synth_cells,88629
pgd_compact,timed_endpoints,103231
pgd_compact,wire_length_um,706073
pgd_eco1,bench_apb_max_wait_cycles,2
pgd_eco1,bench_iteration_cycles,551
pgd_eco1,bench_loop_freq_error_hz,3.39
pgd_eco1,bench_loop_timing_error_samples,0.2298
pgd_eco1,bench_ssb_latency_cycles,569
pgd_eco1,cell_area_um2,15129.8
pgd_eco1,core_area_um2,46985.8
pgd_eco1,die_area_um2,47953.1
pgd_eco1,excepted_endpoints,3108
pgd_eco1,exceptions,7
pgd_eco1,hold_slack_ns,0.006081
pgd_eco1,max_delays_ns,10.941
pgd_eco1,period_ns,0.941
pgd_eco1,power_mw,44.3861
pgd_eco1,setup_slack_ns,0.044506
pgd_eco1,synth_cells,88646
pgd_eco1,timed_endpoints,103189
pgd_eco1,wire_length_um,690358
pgd_eco2,bench_apb_max_wait_cycles,2
pgd_eco2,bench_iteration_cycles,551
pgd_eco2,bench_loop_freq_error_hz,3.39
pgd_eco2,bench_loop_timing_error_samples,0.2298
pgd_eco2,bench_ssb_latency_cycles,569
pgd_eco2,cell_area_um2,15129.8
pgd_eco2,core_area_um2,46985.8
pgd_eco2,die_area_um2,47953.1
pgd_eco2,excepted_endpoints,3108
pgd_eco2,exceptions,7
pgd_eco2,hold_slack_ns,0.006097
pgd_eco2,max_delays_ns,10.941
pgd_eco2,period_ns,0.941
pgd_eco2,power_mw,44.3863
pgd_eco2,setup_slack_ns,0.044506
pgd_eco2,synth_cells,88659
pgd_eco2,timed_endpoints,103189
pgd_eco2,wire_length_um,690505
pgd_fast,bench_apb_max_wait_cycles,2
pgd_fast,bench_iteration_cycles,569
pgd_fast,bench_loop_freq_error_hz,3.39
pgd_fast,bench_loop_timing_error_samples,0.2298
pgd_fast,bench_ssb_latency_cycles,569
pgd_fast,cell_area_um2,15902.2
pgd_fast,core_area_um2,37366.3
pgd_fast,die_area_um2,38229.2
pgd_fast,excepted_endpoints,3152
pgd_fast,exceptions,7
pgd_fast,hold_slack_ns,0.003807
pgd_fast,max_delays_ns,10.8
pgd_fast,period_ns,0.8
pgd_fast,power_mw,50.7971
pgd_fast,setup_slack_ns,0.015663
pgd_fast,synth_cells,92477
pgd_fast,timed_endpoints,108877
pgd_fast,wire_length_um,703482
