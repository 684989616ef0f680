name,figure,value
tpsmon,bench_fft8k_cycles,53341
tpsmon,bench_window_end_ns,1.24091e+06
tpsmon,bench_window_start_ns,852565
tpsmon,cell_area_um2,975861
tpsmon,core_area_um2,6.97927e+06
tpsmon,die_area_um2,1.12359e+07
tpsmon,excepted_endpoints,14886
tpsmon,exceptions,17
tpsmon,hold_slack_ns,0.082064
tpsmon,max_delays_ns,9.7
tpsmon,period_ns,9.7087
tpsmon,power_mw,47.3705
tpsmon,setup_slack_ns,1.31962
tpsmon,synth_cells,46037
tpsmon,timed_endpoints,44373
tpsmon,wire_length_um,4.3538e+06
tpsmon_compact,bench_fft8k_cycles,53341
tpsmon_compact,bench_window_end_ns,1.24091e+06
tpsmon_compact,bench_window_start_ns,852565
tpsmon_compact,cell_area_um2,986431
tpsmon_compact,core_area_um2,5.47406e+06
tpsmon_compact,die_area_um2,9.3025e+06
tpsmon_compact,excepted_endpoints,14890
tpsmon_compact,exceptions,17
tpsmon_compact,hold_slack_ns,0.078974
tpsmon_compact,max_delays_ns,9.7
tpsmon_compact,period_ns,9.7087
tpsmon_compact,power_mw,47.5352
tpsmon_compact,setup_slack_ns,0.679658
tpsmon_compact,synth_cells,46502
tpsmon_compact,timed_endpoints,44387
tpsmon_compact,wire_length_um,4.59246e+06
tpsmon_eco1,bench_fft8k_cycles,53341
tpsmon_eco1,bench_window_end_ns,1.24091e+06
tpsmon_eco1,bench_window_start_ns,852565
tpsmon_eco1,cell_area_um2,978461
tpsmon_eco1,core_area_um2,6.97927e+06
tpsmon_eco1,die_area_um2,1.12359e+07
tpsmon_eco1,excepted_endpoints,14890
tpsmon_eco1,exceptions,17
tpsmon_eco1,hold_slack_ns,0.075108
tpsmon_eco1,max_delays_ns,9.7
tpsmon_eco1,period_ns,9.7087
tpsmon_eco1,power_mw,47.0626
tpsmon_eco1,setup_slack_ns,0.905563
tpsmon_eco1,synth_cells,46502
tpsmon_eco1,timed_endpoints,44387
tpsmon_eco1,wire_length_um,4.28955e+06
