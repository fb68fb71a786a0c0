name,figure,value
unimak_cse,bench_klines_per_s,47.89
unimak_cse,bench_latency_cycles,14
unimak_cse,bench_mpixels_per_s,114.94
unimak_cse,bench_stream_end_ns,938969
unimak_cse,bench_stream_start_ns,855327
unimak_cse,cell_area_um2,710546
unimak_cse,core_area_um2,2.70259e+06
unimak_cse,die_area_um2,2.75422e+06
unimak_cse,excepted_endpoints,380
unimak_cse,exceptions,20
unimak_cse,hold_slack_ns,0.080339
unimak_cse,max_delays_ns,8
unimak_cse,period_ns,8.7
unimak_cse,power_mw,43.1283
unimak_cse,setup_slack_ns,0.561815
unimak_cse,synth_cells,44077
unimak_cse,timed_endpoints,16826
unimak_cse,wire_length_um,2.80442e+06
unimak_cse_a1,bench_klines_per_s,47.89
unimak_cse_a1,bench_latency_cycles,14
unimak_cse_a1,bench_mpixels_per_s,114.94
unimak_cse_a1,bench_stream_end_ns,938969
unimak_cse_a1,bench_stream_start_ns,855327
unimak_cse_a1,cell_area_um2,710546
unimak_cse_a1,core_area_um2,2.70259e+06
unimak_cse_a1,die_area_um2,2.75422e+06
unimak_cse_a1,excepted_endpoints,380
unimak_cse_a1,exceptions,20
unimak_cse_a1,hold_slack_ns,0.080339
unimak_cse_a1,max_delays_ns,8
unimak_cse_a1,period_ns,8.7
unimak_cse_a1,power_mw,43.1694
unimak_cse_a1,setup_slack_ns,0.562919
unimak_cse_a1,synth_cells,44177
unimak_cse_a1,timed_endpoints,16826
unimak_cse_a1,wire_length_um,2.81199e+06
