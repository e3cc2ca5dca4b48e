name,figure,value
lpm,bench_lookup_latency_cycles,12
lpm,bench_lookup_rate_pct,100
lpm,bench_merges,0
lpm,bench_split_merge_slots,2
lpm,bench_splits,131
lpm,cell_area_um2,6692.88
lpm,core_area_um2,81702.2
lpm,die_area_um2,84258.9
lpm,excepted_endpoints,0
lpm,exceptions,3
lpm,hold_slack_ns,0.014371
lpm,period_ns,0.943
lpm,power_mw,82.7743
lpm,setup_slack_ns,0.041273
lpm,synth_cells,36207
lpm,timed_endpoints,50382
lpm,wire_length_um,622658
lpm36,bench_lookup_latency_cycles,12
lpm36,bench_lookup_rate_pct,100
lpm36,bench_merges,0
lpm36,bench_split_merge_slots,2
lpm36,bench_splits,96
lpm36,cell_area_um2,7722.68
lpm36,core_area_um2,95096.1
lpm36,die_area_um2,97853
lpm36,excepted_endpoints,0
lpm36,exceptions,3
lpm36,hold_slack_ns,0.013599
lpm36,period_ns,0.943
lpm36,power_mw,95.3972
lpm36,setup_slack_ns,0.078225
lpm36,synth_cells,42159
lpm36,timed_endpoints,57708
lpm36,wire_length_um,751476
