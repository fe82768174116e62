name,figure,value
lock_partition,bench_acquire_latency_cycles,11
lock_partition,bench_acquire_release_rate,1.017
lock_partition,bench_bank_spread_rate,2
lock_partition,bench_hot_word_rate,2
lock_partition,cell_area_um2,8879.44
lock_partition,core_area_um2,19181.4
lock_partition,die_area_um2,19251.2
lock_partition,excepted_endpoints,0
lock_partition,exceptions,3
lock_partition,hold_slack_ns,-0.091991
lock_partition,period_ns,1.176
lock_partition,power_mw,23.6756
lock_partition,setup_slack_ns,-0.629165
lock_partition,synth_cells,58946
lock_partition,timed_endpoints,44313
lock_partition,wire_length_um,462629
