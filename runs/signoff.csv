name,figure,value
kenilworth_mor,bench_burst_interval_cycles,16
kenilworth_mor,bench_latency_cycles,136
kenilworth_mor,bench_match_interval_cycles,16
kenilworth_mor,bench_steady_end_ns,8564.8
kenilworth_mor,bench_steady_start_ns,5609.5
kenilworth_mor,cell_area_um2,9924.18
kenilworth_mor,core_area_um2,48618.2
kenilworth_mor,die_area_um2,51019.4
kenilworth_mor,excepted_endpoints,484
kenilworth_mor,exceptions,9
kenilworth_mor,hold_slack_ns,0.000542
kenilworth_mor,max_delays_ns,0.888
kenilworth_mor,period_ns,0.888
kenilworth_mor,power_mw,77.4058
kenilworth_mor,setup_slack_ns,0.001136
kenilworth_mor,synth_cells,57634
kenilworth_mor,timed_endpoints,65841
kenilworth_mor,wire_length_um,695232
