include = "signoff/osudm_top.limits.toml"
design = "build/eco/B/designs/osudm_top.json"
patience = 4

# clk_ctrl is clk_core divided by two with a clock gate, so the two keep a fixed phase
related_clocks = [["clk_core", "clk_ctrl"]]

# the top's own netlist and routing are those of revision A, and its final stage merges the partition of
# revision B (make eco1-top); make passes -D part_views=... where the views stand elsewhere
[vars]
part_views = "build/handoff/B/osudm_part"

[files]
synth = "build/osudm_top/1_synth.v"
odb = "build/eco_flow/top_B/6_1_final.odb"
gds = "build/eco_flow/top_B/6_1_final.gds"

# No [frozen] table: the ECO changes the partition alone, so the top's final stage, run again on revision A's
# routed top with the partition's new views, writes revision A's top database byte for byte and only merges
# the new partition into the GDS. The sign-off command does not compare a layout with itself. The partition's
# configuration keeps the ECO's [frozen] table.

[[mode]]
name = "func"
sdc = ["constraints/osudm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osudm_top/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"
# the bench's model, in which a write replaces the row; the counter_wrap run preloads counter rows through it
model = ["tb/models/fakeram_256x64.v"]

# the reset pins are asynchronous; every other input is timed on a clock
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the reset pins are driven by the tester with the shift clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "low-phase lockup latch at the end of each scan segment, transparent only while the shift clock is low"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low bit of each response is always zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "AXI4-Lite addresses are word aligned and the two low bits are ignored"

# the hardened partition of revision B, from its hand-off views and its own sign-off run
[[macro]]
name = "osudm_part"
lef = "$part_views/osudm_part.lef"
gds = "$part_views/osudm_part.gds"
lib = { slow = "$part_views/osudm_part_SS.lib", typical = "$part_views/osudm_part_TT.lib", fast = "$part_views/osudm_part_FF.lib" }
report = "build/signoff/osudm_part_eco1/report.json"

# the same budgets in shift mode, and scan and phase ports as shares of their clock
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 60]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]

[[timing.port]]
name = "ctrl_phase"
output_pct = [0, 40]

# in shift mode the synchronizers are bypassed and the tester drives the resets with the shift clock
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_pct = [0, 40]
