# OSU frame delineator and demapper

`osudm_top` takes eight ODU streams from the framer, one per line port, and hands the payload of every OSU frame of an enabled connection to the cross-connect. Each stream is served by one copy of the partition `osudm_part`, which removes the ODU and OPU overhead, finds the 192-byte OSU frames, checks each header's CRC, looks the connection label up in tables of 512 connections, checks the sequence number and sends the realigned payload out tagged with the connection ID and error flags. The top holds the AXI4-Lite slave, the spine that carries host accesses to the partitions, and alarm and interrupt collection. The kit is ASAP7, the core clock is 1.125 GHz and the control clock is half of it.

![routed partition](runs/part_fourth_route.png)

The routed `osudm_part` (run `part_fourth_route`), filled: counter, state and configuration macros in two columns from the north edge, logic between them and in the band below.

## Status

The RTL is frozen at commit `1708156`, and a later change to it needs a reason from a report, a review or a failing test, named in its commit. The partition passes every check of the sign-off command on its routed layout (run `part_fourth_route`, commit `c6dcf2d`): its only failures were the pending rows of checks that now pass, and those rows are removed. The top has been routed to a merged GDS and judged (run `top_second_route`, commit `a744f91`): it misses setup by 16.7 ps on partition-to-partition scan links in functional mode, hold in shift mode on a reset pin, slew on four pins, its 1% share of IR drop (2.984% on VDD) and the insertion cap of 595 ps (635.4 ps), so the block is not signed off. Open items are listed in `signoff/pending`, and `make signoff` rebuilds and judges every level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, lowest partition | at least 23.8 bytes a cycle | 23.872 | bench `workload` (part_fourth_route) |
| latency, worst frame | at most 13 cycles | 9 | bench `workload`, `latency` (part_fourth_route) |
| hunt, any of 192 positions | found within 4,800 stream bytes | 4,783 | bench `hunt` (part_fourth_route) |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 (top), 28 of 30 and 20 of 20 (partition) | signoff `mutants`, commit `e07158b` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `coverage`, commit `e07158b` |
| partition cells, first synthesis | 26,000 estimated | 19,458 | runs/synthesis.rst |
| top cells of its own, first synthesis | 12,000 estimated | 2,817 | runs/synthesis.rst |
| partition starting utilization | 46% | 46.16% | `make util-part`, part_fourth_route |
| partition setup at SS, routed | 0 or better | +51.0 ps | part_fourth_route |
| partition hold at FF, routed | 0 or better | +3.4 ps | part_fourth_route |
| partition DRC, LVS (traced) | none beyond a stock block's | 0, 0 | part_fourth_route |
| partition IR drop, static | 2% of the 3% per rail | 0.649% | part_fourth_route |
| SLVT share, partition | at most 35% | 0.44% | `make slvt-part`, part_fourth_route |
| partition tree, insertion and skew at SS | 595 ps, 100 ps | 237.3 ps, 56.7 ps | `make clock-part`, part_fourth_route |
| partition control against core tree | within 20 ps | 8.3 ps | `make clock-part`, part_fourth_route |
| scan chains, partition | 8 chains, every scan flop | 8 chains, 2,895 of 2,895 | `make scan-part`, part_fourth_route |
| block insertion delay, `clk_core` at SS | at most 595 ps | 635.4 ps (miss) | `make clock-top`, top_second_route |
| block skew, `clk_core` at SS | at most 100 ps | 126.7 ps (miss) | `make clock-top`, top_second_route |
| trunks at each partition (design review R10) | within 10 ps | up to 16.5 ps (miss) | `make clock-top`, top_second_route |
| top registers against partition registers (R7) | one mean arrival | within 5.6 ps | `make clock-top`, top_second_route |
| top setup at SS, hold at FF and in shift | 0 or better | -16.7 ps, -93.9 ps in shift (misses) | top_second_route |
| IR drop of both levels, VDD | at most 3% | 0.649% + 2.984% = 3.63% (miss) | part_fourth_route, top_second_route |
| scan chains, whole block | 8 chains, every scan flop | 8 chains, 24,077 of 24,077 | `make scan-top`, top_second_route |
| SLVT share, whole block | at most 35% | 0.45% | `make slvt-top`, top_second_route |
| flat timing across the hierarchy | 0 or better | hold -27.4 ps at FF on 216 paths from clk_core to clk_ctrl inside the partitions, setup -5.2 ps on a scan link (misses) | `make flat-timing`, top_second_route |

The SRAMs are the kit's `fakeram` macros, whose only timing view is typical, so every figure that rests on them is an estimate.

## Tools

The project needs the installed sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest, and Rumur for the Murphi models. The sign-off command is the project's sign-off and is used as installed. The project's own scripts cover only what it does not measure: the scan shift and the scan-input proof, the four-state simulation, the clock report, flat timing, starting utilization, the SLVT share and the IR drop of both levels added per rail.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state runs (and the runs that must fail), the testbench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with the floorplan check, and `signoff run --early` on the placed partition and the top's netlist |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each with `--record`, and every own check; hours, outside CI; a summary in `build/full_signoff/summary.txt`; `SIGNOFF_LEVELS=top` judges one level again |
| `make final-part` | the partition through placement, clock trees, routing and the final database and GDS in `build/osudm_part/` |
| `make handoff` | the hand-off views of both levels in `build/handoff/<level>/` (doc/integration.rst) |
| `make final-top` | the top from its netlist to GDS, with the partition from its views |
| `make scan-part`, `make scan-top` | the shift through every scan chain of a level's final netlist |
| `make scan-inputs-part`, `make scan-inputs-top` | the proof that scan links carry no functional path while `scan_en` is low, on which the functional mode's setup false paths to them rest |
| `make fourstate`, `make fourstate-netlist` | the four-state Icarus runs of both levels' RTL, and of the routed partition |
| `make clock-part`, `make clock-top`, `make flat-timing` | insertion and skew, and flat timing of the top with the partitions' netlists and parasitics |
| `make util-part`, `make util-top`, `make slvt-part`, `make slvt-top`, `make ir-sum` | starting utilization, SLVT share, and the IR drop of both levels per rail |
| `make model` | the Murphi models of the host port and the table pipeline (outside CI) |

`.ci/run` installs what the checks need and runs `make ci`. Each flow stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `part/` the partition, `top/` the top, `common/` the wrappers of the SRAMs, the clock gate and the synchronizer |
| `tb/` | the self-checking top-level testbench, the four-state benches and the write-correct SRAM models they use |
| `model/` | the Python reference model and its tests, and the Murphi models in `murphi/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages of each level, and the hand-off scripts |
| `mk/` | make targets of the own checks and the hand-off views |
| `scripts/` | the floorplan check, the stage hashing and the own checks listed above |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions read by the sign-off command |
| `doc/` | the interface specification, the plan, integration notes, the verification plan, the models and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
