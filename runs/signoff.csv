name,figure,value
l1_bank,bench_cycles,6535
l1_bank,bench_hit_bytes_per_cycle,128
l1_bank,bench_hit_latency_cycles,8
l1_bank,bench_steady_end_ns,5605.2
l1_bank,bench_steady_start_ns,2806.4
l1_bank,cell_area_um2,3725.1
l1_bank,core_area_um2,16461.9
l1_bank,die_area_um2,17020.9
l1_bank,excepted_endpoints,8
l1_bank,exceptions,8
l1_bank,hold_slack_ns,0.005304
l1_bank,multicycles,3
l1_bank,period_ns,0.943
l1_bank,power_mw,41.3172
l1_bank,setup_slack_ns,-0.018266
l1_bank,synth_cells,17151
l1_bank,timed_endpoints,24770
l1_bank,wire_length_um,207893
