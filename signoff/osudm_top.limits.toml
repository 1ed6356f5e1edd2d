# osudm_top: eight osudm_part partitions in one row, with the AXI4-Lite slave,
# the configuration and counter spine, alarm and interrupt collection

kind = "block"
kit = "asap7"

# twice the planned size of 2,850 cells for the top's own logic, which the
# first synthesis set in place of the estimate of 12,000
cells = 5700

[limits]
# the 3% per rail is shared between the levels: 1% here, 2% in each partition
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

# framer link
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.355]

# cross-connect link
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# AXI4-Lite, on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# interrupt, on the control clock with the AXI4-Lite interface
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.8]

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

# the outline given by eight partition outlines in one row, channels of
# 10.368 um, the west region, the south band and the north strip:
# a die of 717.552 x 167.94 um
[[goal]]
figure = "die_area_um2"
max = 120506
