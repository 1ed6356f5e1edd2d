include = "signoff/osudm_part.limits.toml"
design = "designs/osudm_part.json"
patience = 4

# both clocks come from one root in the top, which divides clk_core by two with a clock gate
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/osudm_part/1_synth.v"
odb = "build/osudm_part/6_2_budget_swap.odb"
gds = "build/osudm_part/6_2_budget_swap.gds"

[[mode]]
name = "func"
sdc = ["constraints/derived_1125/osudm_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/derived_1125/osudm_part/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"
# the bench's model, in which a write replaces the row; the counter_wrap run preloads counter rows through it
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "low-phase lockup latch at the end of each scan chain, transparent only while the shift clock is low"

[[allow]]
what = "constant_output"
names = ["tx_bytes[0]", "tx_bytes[1]", "tx_bytes[2]"]
reason = "a word carries 0, 16 or 24 bytes, so the three low bits of the count are always zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate or reset synchronizer, so test mode has no load inside it; the port keeps the partition's pins equal to the top's scan interface"

# budgets at the partition pins, from the top's side as measured on revision A's routed top
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_ctrl_n"
modes = ["func"]
input_pct = [0, 40]

# the responses' and alarms' hold from 30 ps after the mean arrival
[[timing.port]]
name = "spine_rsp_*"
modes = ["func"]
output_ns = [-0.03, 0.711]

[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [-0.03, 0.711]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the same budgets in shift mode, and the band and scan ports as shares of their clock
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.49]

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
name = "rst_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "spine_req_*"
input_pct = [0, 40]

[[timing.port]]
name = "spine_rsp_*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "alarm*"
modes = ["shift"]
output_pct = [0, 40]
