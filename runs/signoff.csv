name,figure,value
kolda_lsu,bench_cycles,8416
kolda_lsu,bench_hit_latency_slice0,8
kolda_lsu,bench_hit_latency_slice1,8
kolda_lsu,bench_hit_latency_slice2,8
kolda_lsu,bench_hit_latency_slice3,8
kolda_lsu,bench_lines_per_cycle,1
kolda_lsu,bench_outstanding_hit_lines_per_cycle,1
kolda_lsu,cell_area_um2,9834.82
kolda_lsu,core_area_um2,94532.1
kolda_lsu,die_area_um2,95208.5
kolda_lsu,excepted_endpoints,2854
kolda_lsu,exceptions,10
kolda_lsu,hold_slack_ns,0.008237
kolda_lsu,max_delays_ns,11.176
kolda_lsu,period_ns,1.176
kolda_lsu,power_mw,205.084
kolda_lsu,setup_slack_ns,0.007957
kolda_lsu,synth_cells,48061
kolda_lsu,timed_endpoints,58366
kolda_lsu,wire_length_um,1.35496e+06
kolda_slice,bench_cycles,8416
kolda_slice,bench_hit_latency_slice0,8
kolda_slice,bench_hit_latency_slice1,8
kolda_slice,bench_hit_latency_slice2,8
kolda_slice,bench_hit_latency_slice3,8
kolda_slice,bench_lines_per_cycle,1
kolda_slice,bench_outstanding_hit_lines_per_cycle,1
kolda_slice,cell_area_um2,2819.63
kolda_slice,core_area_um2,11787.6
kolda_slice,die_area_um2,12271.7
kolda_slice,excepted_endpoints,0
kolda_slice,exceptions,2
kolda_slice,hold_slack_ns,0.0033
kolda_slice,period_ns,1.176
kolda_slice,power_mw,37.484
kolda_slice,setup_slack_ns,0.006979
kolda_slice,synth_cells,16636
kolda_slice,timed_endpoints,14430
kolda_slice,wire_length_um,229111
