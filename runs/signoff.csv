name,figure,value
l1_bank,bench_cycles,6015
l1_bank,bench_hit_bytes_per_cycle,128
l1_bank,bench_hit_latency_cycles,8
l1_bank,bench_steady_end_ns,5115.8
l1_bank,bench_steady_start_ns,2317
l1_bank,cell_area_um2,4193.7
l1_bank,core_area_um2,17084.3
l1_bank,die_area_um2,17653.6
l1_bank,excepted_endpoints,8
l1_bank,exceptions,8
l1_bank,hold_slack_ns,0.008271
l1_bank,multicycles,3
l1_bank,period_ns,0.943
l1_bank,power_mw,42.2365
l1_bank,setup_slack_ns,0.017886
l1_bank,synth_cells,18567
l1_bank,timed_endpoints,28502
l1_bank,wire_length_um,246454
l1_cache,bench_cycles,6015
l1_cache,bench_hit_bytes_per_cycle,128
l1_cache,bench_hit_latency_cycles,8
l1_cache,bench_steady_end_ns,5115.8
l1_cache,bench_steady_start_ns,2317
l1_cache,cell_area_um2,5069.06
l1_cache,core_area_um2,99917.3
l1_cache,die_area_um2,101291
l1_cache,excepted_endpoints,628
l1_cache,exceptions,14
l1_cache,hold_slack_ns,0.007593
l1_cache,max_delays_ns,0.943
l1_cache,multicycles,3
l1_cache,period_ns,0.943
l1_cache,power_mw,200.671
l1_cache,setup_slack_ns,0.025099
l1_cache,synth_cells,16614
l1_cache,timed_endpoints,38864
l1_cache,wire_length_um,640341
l1_resp,bench_cycles,6015
l1_resp,bench_hit_bytes_per_cycle,128
l1_resp,bench_hit_latency_cycles,8
l1_resp,bench_steady_end_ns,5115.8
l1_resp,bench_steady_start_ns,2317
l1_resp,cell_area_um2,6110.07
l1_resp,core_area_um2,9899.5
l1_resp,die_area_um2,10573.3
l1_resp,excepted_endpoints,8
l1_resp,exceptions,8
l1_resp,hold_slack_ns,0.009336
l1_resp,multicycles,3
l1_resp,period_ns,0.943
l1_resp,power_mw,19.3432
l1_resp,setup_slack_ns,0.012422
l1_resp,synth_cells,26056
l1_resp,timed_endpoints,41032
l1_resp,wire_length_um,495428
