name,figure,value
lock_partition,bench_acquire_latency_cycles,11
lock_partition,bench_acquire_release_rate,1.017
lock_partition,bench_bank_spread_rate,2
lock_partition,bench_hot_word_rate,2
lock_partition,bench_retry_accept_rate,2
lock_partition,bench_retry_response_rate,2
lock_partition,cell_area_um2,8963.19
lock_partition,core_area_um2,20046.2
lock_partition,die_area_um2,20118.1
lock_partition,excepted_endpoints,0
lock_partition,exceptions,3
lock_partition,hold_slack_ns,-0.002922
lock_partition,period_ns,1.176
lock_partition,power_mw,23.7001
lock_partition,setup_slack_ns,0.003889
lock_partition,synth_cells,58615
lock_partition,timed_endpoints,44313
lock_partition,wire_length_um,446573
serchio_hn,bench_acquire_latency_cycles,11
serchio_hn,bench_acquire_release_rate,1.017
serchio_hn,bench_bank_spread_rate,2
serchio_hn,bench_hot_word_rate,2
serchio_hn,bench_retry_accept_rate,2
serchio_hn,bench_retry_response_rate,2
serchio_hn,cell_area_um2,3424.39
serchio_hn,core_area_um2,98941.6
serchio_hn,die_area_um2,99111.6
serchio_hn,excepted_endpoints,24
serchio_hn,exceptions,7
serchio_hn,hold_slack_ns,0.004566
serchio_hn,max_delays_ns,11.176
serchio_hn,period_ns,1.176
serchio_hn,power_mw,122.731
serchio_hn,setup_slack_ns,0.017334
serchio_hn,synth_cells,22463
serchio_hn,timed_endpoints,23353
serchio_hn,wire_length_um,229758
