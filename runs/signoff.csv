name,figure,value
lpm,bench_lookup_latency_cycles,12
lpm,bench_lookup_rate_pct,100
lpm,bench_merges,0
lpm,bench_split_merge_slots,2
lpm,bench_splits,131
lpm,cell_area_um2,6639.11
lpm,core_area_um2,81702.2
lpm,die_area_um2,84258.9
lpm,excepted_endpoints,0
lpm,exceptions,3
lpm,hold_slack_ns,0.014326
lpm,period_ns,0.943
lpm,power_mw,82.7359
lpm,setup_slack_ns,0.029186
lpm,synth_cells,36241
lpm,timed_endpoints,50377
lpm,wire_length_um,613684
