include = "signoff/osudm_part.limits.toml"
design = "build/eco/C/designs/osudm_part.json"
patience = 4

# both clocks come from one root in the top, which divides clk_core by two with a clock gate
related_clocks = [["clk_core", "clk_ctrl"]]

# the start database of the ECO, which make passes with -D eco_start=... where it builds on another
[vars]
eco_start = "build/eco_flow/B/6_1_final.odb"

# the patched RTL's own synthesis, and the ECO stage's layout on revision B's result
[files]
synth = "build/eco_flow/C/1_synth.v"
odb = "build/eco_flow/C/6_2_budget_swap.odb"
gds = "build/eco_flow/C/6_2_budget_swap.gds"

# everything that the ECO keeps, against the database that it starts from
[frozen]
start = "$eco_start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # begin: cells that the ECO stage removed, written by scripts/eco_except.py from its patch report
  "u_sequence_check._813_",
  "u_sequence_check._832_",
  # end of the cells that the ECO stage removed
]
reason = "ECO 2 rebuilds the next-state cones of the sequence check's error flags and of the state row's spare and error bits (write_data_q[32] and [33] of both state macro wrappers) from the new synthesis. The cells listed are the old gates of those cones; no register is added or removed. make eco-except writes the list from the ECO stage's report, and the ECO lane of make signoff checks it."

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
