name,figure,value
lairg_tm,bench_beats_per_cycle,1
lairg_tm,bench_cycles,4440
lairg_tm,bench_headers_per_cycle,2
lairg_tm,bench_latency_max_cycles,13
lairg_tm,bench_latency_min_cycles,13
lairg_tm,cell_area_um2,3616.18
lairg_tm,core_area_um2,185969
lairg_tm,die_area_um2,186730
lairg_tm,excepted_endpoints,754
lairg_tm,exceptions,14
lairg_tm,hold_slack_ns,0.016135
lairg_tm,latency_spread_cycles,0
lairg_tm,max_delays_ns,0.941
lairg_tm,period_ns,0.941
lairg_tm,power_mw,606.377
lairg_tm,setup_slack_ns,0.021219
lairg_tm,synth_cells,8734
lairg_tm,timed_endpoints,15598
lairg_tm,wire_length_um,546040
lairg_tm_b,bench_beats_per_cycle,1
lairg_tm_b,bench_cycles,4440
lairg_tm_b,bench_headers_per_cycle,2
lairg_tm_b,bench_latency_max_cycles,13
lairg_tm_b,bench_latency_min_cycles,13
lairg_tm_b,cell_area_um2,3610.04
lairg_tm_b,core_area_um2,176842
lairg_tm_b,die_area_um2,177602
lairg_tm_b,excepted_endpoints,754
lairg_tm_b,exceptions,14
lairg_tm_b,hold_slack_ns,0.009382
lairg_tm_b,latency_spread_cycles,0
lairg_tm_b,max_delays_ns,0.941
lairg_tm_b,period_ns,0.941
lairg_tm_b,power_mw,606.361
lairg_tm_b,setup_slack_ns,0.026304
lairg_tm_b,synth_cells,8734
lairg_tm_b,timed_endpoints,15598
lairg_tm_b,wire_length_um,546690
tm_part,bench_beats_per_cycle,1
tm_part,bench_cycles,4440
tm_part,bench_headers_per_cycle,2
tm_part,bench_latency_max_cycles,13
tm_part,bench_latency_min_cycles,13
tm_part,cell_area_um2,7320.56
tm_part,core_area_um2,17915.9
tm_part,die_area_um2,18215.7
tm_part,excepted_endpoints,0
tm_part,exceptions,4
tm_part,hold_slack_ns,0.004586
tm_part,period_ns,0.941
tm_part,power_mw,74.8878
tm_part,setup_slack_ns,0.02393
tm_part,synth_cells,44470
tm_part,timed_endpoints,37612
tm_part,wire_length_um,310475
tm_part_b,bench_beats_per_cycle,1
tm_part_b,bench_cycles,4440
tm_part_b,bench_headers_per_cycle,2
tm_part_b,bench_latency_max_cycles,13
tm_part_b,bench_latency_min_cycles,13
tm_part_b,cell_area_um2,7320.71
tm_part_b,core_area_um2,16796.2
tm_part_b,die_area_um2,17088.9
tm_part_b,excepted_endpoints,0
tm_part_b,exceptions,4
tm_part_b,hold_slack_ns,0.001875
tm_part_b,period_ns,0.941
tm_part_b,power_mw,74.8881
tm_part_b,setup_slack_ns,0.023926
tm_part_b,synth_cells,44470
tm_part_b,timed_endpoints,37612
tm_part_b,wire_length_um,308999
tm_part_b_eco1,bench_beats_per_cycle,1
tm_part_b_eco1,bench_cycles,4440
tm_part_b_eco1,bench_headers_per_cycle,2
tm_part_b_eco1,bench_latency_max_cycles,13
tm_part_b_eco1,bench_latency_min_cycles,13
tm_part_b_eco1,cell_area_um2,7203.48
tm_part_b_eco1,core_area_um2,16796.2
tm_part_b_eco1,die_area_um2,17088.9
tm_part_b_eco1,excepted_endpoints,0
tm_part_b_eco1,exceptions,4
tm_part_b_eco1,hold_slack_ns,0.004918
tm_part_b_eco1,period_ns,0.941
tm_part_b_eco1,power_mw,74.4165
tm_part_b_eco1,setup_slack_ns,0.007063
tm_part_b_eco1,synth_cells,43682
tm_part_b_eco1,timed_endpoints,37272
tm_part_b_eco1,wire_length_um,302329
tm_part_eco1,bench_beats_per_cycle,1
tm_part_eco1,bench_cycles,4440
tm_part_eco1,bench_headers_per_cycle,2
tm_part_eco1,bench_latency_max_cycles,13
tm_part_eco1,bench_latency_min_cycles,13
tm_part_eco1,cell_area_um2,7202.75
tm_part_eco1,core_area_um2,17915.9
tm_part_eco1,die_area_um2,18215.7
tm_part_eco1,excepted_endpoints,0
tm_part_eco1,exceptions,4
tm_part_eco1,hold_slack_ns,0.002388
tm_part_eco1,period_ns,0.941
tm_part_eco1,power_mw,74.4157
tm_part_eco1,setup_slack_ns,0.007139
tm_part_eco1,synth_cells,43682
tm_part_eco1,timed_endpoints,37272
tm_part_eco1,wire_length_um,303797
