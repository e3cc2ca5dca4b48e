# Suevite-LPM limits

kind = "block"
kit = "asap7"

# Synthesized cells: twice the planned 35,000
cells = 70000

[limits]
ir_drop_pct = 3

# Reduced stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power at full rate, for IR
# The figure is added to each macro's Liberty power. The kit's memory Liberty
# carries about 3.0 mW at 1.06 GHz for every size (1.345 pJ on each clock
# edge and 0.13 mW leakage), so 3.0 more makes each 256x256 6 mW. The 256x128
# (3 mW) and the 256x32 take their Liberty power alone and are not listed,
# since an added figure must be above zero. The 256x32 stays 2 mW above its
# 1 mW, because its Liberty figure alone exceeds it.
[power]
macro_mw.fakeram7_256x256 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Request channel
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Response channel
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.425]

# Other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

# Every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and latency
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 14

# Update cost
[[goal]]
figure = "bench_max_split_merge_slots"
max = 8

[[goal]]
figure = "bench_max_splits"
min = 1

[[goal]]
figure = "bench_max_merges"
min = 1

# Macros: at least the ten bucket macros of 30 prefixes
[[goal]]
figure = "macro_area_um2"
min = 33899

# Outline frozen at RTL freeze, 365.85 um by 230.31 um at 48% utilization
[[goal]]
figure = "die_area_um2"
max = 84260
