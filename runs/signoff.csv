name,figure,value
apolda_sic,bench_cycles_per_sample,4
apolda_sic,bench_latency_cycles,6
apolda_sic,bench_solve_cycles,60208
apolda_sic,bench_taps,20
apolda_sic,cell_area_um2,8611.6
apolda_sic,core_area_um2,36741.6
apolda_sic,die_area_um2,37625.7
apolda_sic,excepted_endpoints,202
apolda_sic,exceptions,19
apolda_sic,hold_slack_ns,0.005795
apolda_sic,max_delays_ns,10.941
apolda_sic,period_ns,0.941
apolda_sic,power_mw,67.3588
apolda_sic,setup_slack_ns,0.033613
apolda_sic,solve_cycles_at_16_taps,38533.1
apolda_sic,synth_cells,50241
apolda_sic,timed_endpoints,34500
apolda_sic,wire_length_um,319467
apolda_sic_fast,bench_cycles_per_sample,4
apolda_sic_fast,bench_latency_cycles,6
apolda_sic_fast,bench_solve_cycles,60208
apolda_sic_fast,bench_taps,20
apolda_sic_fast,cell_area_um2,8792.31
apolda_sic_fast,core_area_um2,36741.6
apolda_sic_fast,die_area_um2,37625.7
apolda_sic_fast,excepted_endpoints,210
apolda_sic_fast,exceptions,19
apolda_sic_fast,hold_slack_ns,0.00946
apolda_sic_fast,max_delays_ns,10.833
apolda_sic_fast,period_ns,0.833
apolda_sic_fast,power_mw,76.4172
apolda_sic_fast,setup_slack_ns,0.025696
apolda_sic_fast,solve_cycles_at_16_taps,38533.1
apolda_sic_fast,synth_cells,52476
apolda_sic_fast,timed_endpoints,34548
apolda_sic_fast,wire_length_um,324406
apolda_sic_hangover,bench_cycles_per_sample,4
apolda_sic_hangover,bench_latency_cycles,6
apolda_sic_hangover,bench_solve_cycles,60208
apolda_sic_hangover,bench_taps,20
apolda_sic_hangover,cell_area_um2,8628.49
apolda_sic_hangover,core_area_um2,36741.6
apolda_sic_hangover,die_area_um2,37625.7
apolda_sic_hangover,excepted_endpoints,210
apolda_sic_hangover,exceptions,19
apolda_sic_hangover,hold_slack_ns,0.00591
apolda_sic_hangover,max_delays_ns,10.941
apolda_sic_hangover,period_ns,0.941
apolda_sic_hangover,power_mw,67.3753
apolda_sic_hangover,setup_slack_ns,0.033612
apolda_sic_hangover,solve_cycles_at_16_taps,38533.1
apolda_sic_hangover,synth_cells,50240
apolda_sic_hangover,timed_endpoints,34548
apolda_sic_hangover,wire_length_um,321893
apolda_sic_metal,bench_cycles_per_sample,4
apolda_sic_metal,bench_latency_cycles,6
apolda_sic_metal,bench_solve_cycles,60208
apolda_sic_metal,bench_taps,20
apolda_sic_metal,cell_area_um2,8898.66
apolda_sic_metal,core_area_um2,36741.6
apolda_sic_metal,die_area_um2,37625.7
apolda_sic_metal,excepted_endpoints,210
apolda_sic_metal,exceptions,19
apolda_sic_metal,hold_slack_ns,0.010259
apolda_sic_metal,max_delays_ns,10.833
apolda_sic_metal,period_ns,0.833
apolda_sic_metal,power_mw,76.4725
apolda_sic_metal,setup_slack_ns,0.025573
apolda_sic_metal,solve_cycles_at_16_taps,38533.1
apolda_sic_metal,synth_cells,52302
apolda_sic_metal,timed_endpoints,34780
apolda_sic_metal,wire_length_um,316642
apolda_sic_resets,bench_cycles_per_sample,4
apolda_sic_resets,bench_latency_cycles,6
apolda_sic_resets,bench_solve_cycles,60208
apolda_sic_resets,bench_taps,20
apolda_sic_resets,cell_area_um2,8906.62
apolda_sic_resets,core_area_um2,36741.6
apolda_sic_resets,die_area_um2,37625.7
apolda_sic_resets,excepted_endpoints,210
apolda_sic_resets,exceptions,20
apolda_sic_resets,hold_slack_ns,0.012109
apolda_sic_resets,max_delays_ns,10.833
apolda_sic_resets,period_ns,0.833
apolda_sic_resets,power_mw,76.3011
apolda_sic_resets,setup_slack_ns,0.034212
apolda_sic_resets,solve_cycles_at_16_taps,38533.1
apolda_sic_resets,synth_cells,52509
apolda_sic_resets,timed_endpoints,34788
apolda_sic_resets,wire_length_um,318032
apolda_sic_spares,bench_cycles_per_sample,4
apolda_sic_spares,bench_latency_cycles,6
apolda_sic_spares,bench_solve_cycles,60208
apolda_sic_spares,bench_taps,20
apolda_sic_spares,cell_area_um2,8898.66
apolda_sic_spares,core_area_um2,36741.6
apolda_sic_spares,die_area_um2,37625.7
apolda_sic_spares,excepted_endpoints,210
apolda_sic_spares,exceptions,19
apolda_sic_spares,hold_slack_ns,0.010259
apolda_sic_spares,max_delays_ns,10.833
apolda_sic_spares,period_ns,0.833
apolda_sic_spares,power_mw,76.4725
apolda_sic_spares,setup_slack_ns,0.025573
apolda_sic_spares,solve_cycles_at_16_taps,38533.1
apolda_sic_spares,synth_cells,52476
apolda_sic_spares,timed_endpoints,34780
apolda_sic_spares,wire_length_um,316601
