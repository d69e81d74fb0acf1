name,figure,value
gerenuk_pps-base,bench_cycles,26624
gerenuk_pps-base,bench_fetch_latency_cycles,5
gerenuk_pps-base,bench_fetch_reads_per_kcycle,4000
gerenuk_pps-base,bench_full_end_ns,5310
gerenuk_pps-base,bench_full_start_ns,2370
gerenuk_pps-base,bench_hit_draws_per_kcycle,2000
gerenuk_pps-base,bench_idle_end_ns,31247
gerenuk_pps-base,bench_idle_start_ns,30071
gerenuk_pps-base,cell_area_um2,10359
gerenuk_pps-base,core_area_um2,28226.9
gerenuk_pps-base,die_area_um2,29785.2
gerenuk_pps-base,excepted_endpoints,24
gerenuk_pps-base,exceptions,5
gerenuk_pps-base,hold_slack_ns,0.001865
gerenuk_pps-base,max_delays_ns,2.376
gerenuk_pps-base,period_ns,1.176
gerenuk_pps-base,power_mw,73.5849
gerenuk_pps-base,setup_slack_ns,0.007333
gerenuk_pps-base,synth_cells,74832
gerenuk_pps-base,timed_endpoints,50335
gerenuk_pps-base,wire_length_um,501920
gerenuk_pps-base_eco,bench_cycles,26624
gerenuk_pps-base_eco,bench_fetch_latency_cycles,5
gerenuk_pps-base_eco,bench_fetch_reads_per_kcycle,4000
gerenuk_pps-base_eco,bench_full_end_ns,5310
gerenuk_pps-base_eco,bench_full_start_ns,2370
gerenuk_pps-base_eco,bench_hit_draws_per_kcycle,2000
gerenuk_pps-base_eco,bench_idle_end_ns,31247
gerenuk_pps-base_eco,bench_idle_start_ns,30071
gerenuk_pps-base_eco,cell_area_um2,10383.6
gerenuk_pps-base_eco,core_area_um2,28226.9
gerenuk_pps-base_eco,die_area_um2,29785.2
gerenuk_pps-base_eco,excepted_endpoints,24
gerenuk_pps-base_eco,exceptions,5
gerenuk_pps-base_eco,hold_slack_ns,0.001876
gerenuk_pps-base_eco,max_delays_ns,2.376
gerenuk_pps-base_eco,period_ns,1.176
gerenuk_pps-base_eco,power_mw,73.6787
gerenuk_pps-base_eco,setup_slack_ns,0.013156
gerenuk_pps-base_eco,synth_cells,75002
gerenuk_pps-base_eco,timed_endpoints,50575
gerenuk_pps-base_eco,wire_length_um,506210
gerenuk_pps-final,bench_cycles,26716
gerenuk_pps-final,bench_fetch_latency_cycles,5
gerenuk_pps-final,bench_fetch_reads_per_kcycle,4000
gerenuk_pps-final,bench_full_end_ns,5310
gerenuk_pps-final,bench_full_start_ns,2370
gerenuk_pps-final,bench_hit_draws_per_kcycle,2000
gerenuk_pps-final,bench_idle_end_ns,31355
gerenuk_pps-final,bench_idle_start_ns,30179
gerenuk_pps-final,cell_area_um2,11462
gerenuk_pps-final,core_area_um2,28226.9
gerenuk_pps-final,die_area_um2,29785.2
gerenuk_pps-final,excepted_endpoints,24
gerenuk_pps-final,exceptions,5
gerenuk_pps-final,hold_slack_ns,0.003896
gerenuk_pps-final,max_delays_ns,2.376
gerenuk_pps-final,period_ns,1.176
gerenuk_pps-final,power_mw,74.7006
gerenuk_pps-final,setup_slack_ns,0.020172
gerenuk_pps-final,synth_cells,85127
gerenuk_pps-final,timed_endpoints,53545
gerenuk_pps-final,wire_length_um,559823
