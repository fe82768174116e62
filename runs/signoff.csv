name,figure,value
lock_partition,bench_acquire_latency_cycles,11
lock_partition,bench_acquire_release_rate,1.017
lock_partition,bench_bank_spread_rate,2
lock_partition,bench_hot_word_rate,2
lock_partition,cell_area_um2,8971.89
lock_partition,core_area_um2,20135.6
lock_partition,die_area_um2,20206.7
lock_partition,excepted_endpoints,0
lock_partition,exceptions,3
lock_partition,hold_slack_ns,0.004733
lock_partition,period_ns,1.176
lock_partition,power_mw,23.7954
lock_partition,setup_slack_ns,0.006249
lock_partition,synth_cells,58946
lock_partition,timed_endpoints,44313
lock_partition,wire_length_um,453681
serchio_hn,bench_acquire_latency_cycles,11
serchio_hn,bench_acquire_release_rate,1.017
serchio_hn,bench_bank_spread_rate,2
serchio_hn,bench_hot_word_rate,2
serchio_hn,cell_area_um2,3565.87
serchio_hn,core_area_um2,101678
serchio_hn,die_area_um2,101850
serchio_hn,excepted_endpoints,24
serchio_hn,exceptions,7
serchio_hn,hold_slack_ns,0.005046
serchio_hn,max_delays_ns,11.176
serchio_hn,period_ns,1.176
serchio_hn,power_mw,124.747
serchio_hn,setup_slack_ns,0.032749
serchio_hn,synth_cells,22156
serchio_hn,timed_endpoints,23348
serchio_hn,wire_length_um,260435
