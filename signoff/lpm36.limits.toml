# Suevite-LPM derivative lpm36 limits: PREFIXES = 36, 17 memories

kind = "block"
kit = "asap7"

# Synthesized cells: twice the estimate of about 40,000 at 36 prefixes
cells = 80000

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

# Macros: the twelve bucket macros of 36 prefixes, four node macros and the
# free list (12 x 2,793.0 + 4 x 1,404.48 + 351.12 um2)
[[goal]]
figure = "macro_area_um2"
min = 39485

# Outline at 48% starting utilization for 17 memories and about 6,300 um2
# of cells and taps: about 395 um by 248 um
[[goal]]
figure = "die_area_um2"
max = 100000
