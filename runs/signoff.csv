name,figure,value
qbank,bench_cycles,7314
qbank,bench_droop_block_cycles,2
qbank,bench_hit_records_per_cycle_distinct,4
qbank,bench_hit_records_per_cycle_random,3.25
qbank,bench_refill_latency_cycles,5
qbank,bench_refill_tasks_per_cycle,8
qbank,bench_sustained_tasks_per_cycle,2
qbank,cell_area_um2,2565.39
qbank,core_area_um2,7455.75
qbank,die_area_um2,7520.47
qbank,excepted_endpoints,264
qbank,exceptions,10
qbank,hold_slack_ns,0.005482
qbank,max_delays_ns,1.111
qbank,period_ns,1.111
qbank,power_mw,42.7832
qbank,setup_slack_ns,0.005431
qbank,synth_cells,13227
qbank,timed_endpoints,17426
qbank,wire_length_um,116427
