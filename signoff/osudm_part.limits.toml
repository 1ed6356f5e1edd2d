# osudm_part: one line-port partition of the OSU frame delineator and demapper,
# hardened once and placed eight times under osudm_top

kind = "block"
kit = "asap7"

# twice the planned size of 19,500 cells, which the first synthesis set in
# place of the estimate of 26,000
cells = 39000

[limits]
# the 3% per rail is shared between the levels: 2% here, 1% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the specification's macro power for static IR drop
[power.macro_mw]
fakeram_256x64 = 6.0
fakeram7_256x32 = 3.0
fakeram7_256x34 = 3.0

# core clock, 1.125 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# control clock, the core clock divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# one OSU frame every eight cycles at full load: 24 bytes a cycle less the
# 16 overhead columns of each 3,824-column row
[[goal]]
figure = "bench_frame_bytes_per_cycle"
min = 23.8

# header-completing input word to first payload word at the output
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# the outline fixed from the first synthesis at 46% starting utilization:
# a core of 75.6 x 151.2 um inside a die of 75.6 x 151.74 um
[[goal]]
figure = "die_area_um2"
max = 11472
