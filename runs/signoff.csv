name,figure,value
kolda_slice,bench_cycles,8416
kolda_slice,bench_hit_latency_slice0,8
kolda_slice,bench_hit_latency_slice1,8
kolda_slice,bench_hit_latency_slice2,8
kolda_slice,bench_hit_latency_slice3,8
kolda_slice,bench_lines_per_cycle,1
kolda_slice,bench_outstanding_hit_lines_per_cycle,1
kolda_slice,cell_area_um2,2785.65
kolda_slice,core_area_um2,12015.8
kolda_slice,die_area_um2,12505.4
kolda_slice,excepted_endpoints,0
kolda_slice,exceptions,2
kolda_slice,hold_slack_ns,0.000457
kolda_slice,period_ns,1.176
kolda_slice,power_mw,37.4689
kolda_slice,setup_slack_ns,0.012618
kolda_slice,synth_cells,16636
kolda_slice,timed_endpoints,14430
kolda_slice,wire_length_um,221599
