# osudm_top at the 1.25 GHz speed grade: eight osudm_part_1250 partitions in one
# row, with the AXI4-Lite slave, the spine, alarm and interrupt collection

kind = "block"
kit = "asap7"

# twice the planned size of 2,850 cells for the top's own logic, as at 1.125 GHz
cells = 5700

[limits]
# the 3% per rail is shared between the levels: 1% here, 2% in each partition
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# the neighbours close at the same grade and keep the shares of the cycle that
# they have at 1.125 GHz (355, 445 and 800 ps), so the budgets scale by 0.9

# framer link
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.32]

# cross-connect link
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.4]

# AXI4-Lite, on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# interrupt, on the control clock with the AXI4-Lite interface
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.72]

# every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one OSU frame every eight cycles at full load, in the lowest of the eight partitions
[[goal]]
figure = "bench_frame_bytes_per_cycle"
min = 23.8

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# the outline of the 1.125 GHz top
[[goal]]
figure = "die_area_um2"
max = 120506
