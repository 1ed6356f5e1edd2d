# osudm_part at the 1.25 GHz speed grade: revision C's function, hardened again
# in the same outline, and placed eight times under osudm_top_1250

kind = "block"
kit = "asap7"

# twice the planned size of 19,500 cells, as at 1.125 GHz
cells = 39000

[limits]
# the 3% per rail is shared between the levels: 2% here, 1% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the specification's macro power at 1.125 GHz, scaled with the clock to 1.25 GHz
[power.macro_mw]
fakeram_256x64 = 6.67
fakeram7_256x32 = 3.34
fakeram7_256x34 = 3.34

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

# control clock, the core clock divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# one OSU frame every eight cycles at full load, as at 1.125 GHz
[[goal]]
figure = "bench_frame_bytes_per_cycle"
min = 23.8

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# the outline of the 1.125 GHz partition
[[goal]]
figure = "die_area_um2"
max = 11472
