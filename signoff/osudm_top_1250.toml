include = "signoff/osudm_top_1250.limits.toml"
design = "build/grade_1250/designs/osudm_top.json"
patience = 4

# clk_ctrl is clk_core divided by two with a clock gate, so the two keep a fixed phase
related_clocks = [["clk_core", "clk_ctrl"]]

# revision C's top RTL, synthesized and laid out again at 1.25 GHz around the grade's partition
[files]
synth = "build/osudm_top_1250/1_synth.v"
odb = "build/osudm_top_1250/6_1_final.odb"
gds = "build/osudm_top_1250/6_1_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1250/osudm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250/osudm_top/shift.sdc"]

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

# the grade's hardened partition, from its hand-off views and its own sign-off run
[[macro]]
name = "osudm_part"
lef = "build/handoff/1250/osudm_part/osudm_part.lef"
gds = "build/handoff/1250/osudm_part/osudm_part.gds"
lib = { slow = "build/handoff/1250/osudm_part/osudm_part_SS.lib", typical = "build/handoff/1250/osudm_part/osudm_part_TT.lib", fast = "build/handoff/1250/osudm_part/osudm_part_FF.lib" }
report = "build/signoff/osudm_part_1250/report.json"

# the same budgets in shift mode, and scan and phase ports as shares of their clock
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.72]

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
