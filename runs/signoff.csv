name,figure,value
kenilworth_mor,bench_burst_interval_cycles,16
kenilworth_mor,bench_latency_cycles,136
kenilworth_mor,bench_match_interval_cycles,16
kenilworth_mor,bench_steady_end_ns,8785
kenilworth_mor,bench_steady_start_ns,5829.7
kenilworth_mor,cell_area_um2,9864.81
kenilworth_mor,core_area_um2,48618.2
kenilworth_mor,die_area_um2,51019.4
kenilworth_mor,excepted_endpoints,488
kenilworth_mor,exceptions,9
kenilworth_mor,hold_slack_ns,0.004288
kenilworth_mor,max_delays_ns,0.888
kenilworth_mor,period_ns,0.888
kenilworth_mor,power_mw,76.9498
kenilworth_mor,setup_slack_ns,0.003987
kenilworth_mor,synth_cells,58046
kenilworth_mor,timed_endpoints,65860
kenilworth_mor,wire_length_um,692179
