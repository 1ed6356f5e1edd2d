include = "signoff/osudm_part.limits.toml"
design = "build/eco/B/designs/osudm_part.json"
patience = 4

# both clocks come from one root in the top, which divides clk_core by two with a clock gate
related_clocks = [["clk_core", "clk_ctrl"]]

# the start database of the ECO, which make passes with -D eco_start=... where it builds on another
[vars]
eco_start = "build/osudm_part/6_1_final.odb"

# the patched RTL's own synthesis, and the ECO stage's layout on revision A's routed partition
[files]
synth = "build/eco_flow/B/1_synth.v"
odb = "build/eco_flow/B/6_2_budget_swap.odb"
gds = "build/eco_flow/B/6_2_budget_swap.gds"

# everything that the ECO keeps, against the database that it starts from
[frozen]
start = "$eco_start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # begin: cells that the ECO stage removed, written by scripts/eco_except.py from its patch report
  "u_delineator._4557_",
  "u_delineator._4558_",
  "u_delineator._4559_",
  "u_delineator._4561_",
  "u_delineator._4562_",
  "u_delineator._4564_",
  "u_delineator._4565_",
  "u_delineator._4566_",
  "u_delineator._4567_",
  "u_delineator._4569_",
  "u_delineator._4570_",
  "u_delineator._4571_",
  "u_delineator._4572_",
  "u_delineator._4573_",
  "u_delineator._4574_",
  "u_delineator._4575_",
  "u_delineator._4576_",
  "u_delineator._4577_",
  "u_delineator._4578_",
  "u_delineator._4579_",
  "u_delineator._4580_",
  "u_delineator._4581_",
  "u_delineator._4582_",
  "u_delineator._4583_",
  "u_delineator._4584_",
  "u_delineator._4585_",
  "u_delineator._4586_",
  "u_delineator._4587_",
  "u_delineator._4588_",
  "u_delineator._4589_",
  "u_delineator._4590_",
  "u_delineator._4591_",
  "u_delineator._4592_",
  "u_delineator._4593_",
  "u_delineator._4594_",
  "u_delineator._4605_",
  "u_delineator._4606_",
  "u_delineator._4607_",
  "u_delineator._4608_",
  "u_delineator._4609_",
  "u_delineator._4610_",
  "u_delineator._4611_",
  "u_delineator._4612_",
  "u_delineator._4613_",
  "u_delineator._4614_",
  "u_delineator._4615_",
  "u_delineator._4616_",
  "u_delineator._4617_",
  "u_delineator._4618_",
  "u_delineator._4935_",
  "u_delineator._4975_",
  "u_delineator._4976_",
  "u_delineator._5024_",
  "u_delineator._5025_",
  "u_delineator._5047_",
  "u_delineator._5048_",
  "u_delineator._5049_",
  "u_delineator._5067_",
  "u_delineator._5070_",
  "u_delineator._5071_",
  "u_delineator._5088_",
  "u_delineator._5089_",
  "u_delineator._5090_",
  "u_delineator._5097_",
  "u_delineator._5100_",
  "u_delineator._5102_",
  "u_delineator._5114_",
  "u_delineator._5115_",
  "u_delineator._5116_",
  "u_delineator._5132_",
  "u_delineator._5133_",
  "u_delineator._5134_",
  "u_delineator._5135_",
  "u_delineator._5136_",
  "u_delineator._5137_",
  "u_delineator._5139_",
  "u_delineator._5140_",
  "u_delineator._5142_",
  "u_delineator._5143_",
  "u_delineator._5144_",
  "u_delineator._5145_",
  "u_delineator._5146_",
  "u_delineator._5152_",
  "u_delineator._5153_",
  "u_delineator._5154_",
  "u_delineator._5155_",
  "u_delineator._5156_",
  "u_delineator._5181_",
  "u_delineator._5187_",
  "u_delineator._5212_",
  "u_delineator._5217_",
  "u_delineator._5218_",
  "u_delineator._5219_",
  "u_delineator._5220_",
  "u_delineator._5221_",
  "u_delineator._5222_",
  "u_delineator._5239_",
  "u_delineator._5240_",
  "u_delineator._5241_",
  "u_delineator._5242_",
  "u_delineator._5243_",
  "u_delineator._5247_",
  "u_delineator._5248_",
  "u_delineator._5249_",
  "u_delineator._5250_",
  "u_delineator.failures[2]$_SDFFE_PN0P_",
  "u_delineator.place1143",
  "u_delineator.reload_step[0]$_DFF_P_",
  "u_delineator.reload_step[1]$_DFF_P_",
  "u_delineator.reload_step[2]$_DFF_P_",
  "u_delineator.reload_step[7]$_DFF_P_",
  "u_delineator.reload_step[8]$_DFF_P_",
  # end of the cells that the ECO stage removed
]
reason = "ECO 1 rebuilds the next-state cones of the delineator's failure count, reload step, frame position loop and state from the new synthesis. The cells listed are the old gates of those cones, one timing repair buffer inside them, and the six registers that the new synthesis no longer has (a failure limit of three needs two bits of count, not three; reload_step is now 193 less the count, whose bits 0 to 2 equal those of hunt_step and whose bits 7 and 8 are constant). They leave the placement, and the registers leave the clock tree's sinks. make eco-except writes the list from the ECO stage's report, and the ECO lane of make signoff checks it."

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
