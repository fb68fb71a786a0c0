name,figure,value
unimak_cse,bench_klines_per_s,47.89
unimak_cse,bench_latency_cycles,14
unimak_cse,bench_mpixels_per_s,114.94
unimak_cse,cell_area_um2,790719
unimak_cse,core_area_um2,2.70259e+06
unimak_cse,die_area_um2,2.75422e+06
unimak_cse,excepted_endpoints,380
unimak_cse,exceptions,20
unimak_cse,hold_slack_ns,0.056359
unimak_cse,max_delays_ns,8
unimak_cse,period_ns,8.7
unimak_cse,power_mw,12.8887
unimak_cse,setup_slack_ns,0.037096
unimak_cse,synth_cells,42756
unimak_cse,timed_endpoints,16258
unimak_cse,wire_length_um,2.9082e+06
