# OSU frame delineator and demapper

`osudm_top` takes eight ODU streams from the framer, one per line port, and hands the payload of every OSU frame of an enabled connection to the cross-connect. Each stream is served by one copy of the partition `osudm_part`, which removes the ODU and OPU overhead, finds the 192-byte OSU frames, checks each header's CRC, looks the connection label up in tables of 512 connections, checks the sequence number and sends the realigned payload out tagged with the connection ID and error flags. The top holds the AXI4-Lite slave, the spine that carries host accesses to the partitions, and alarm and interrupt collection. The kit is ASAP7, the core clock is 1.125 GHz and the control clock is half of it.

![routed partition](runs/part_fourth_route.png)

The routed `osudm_part` (run `part_fourth_route`), filled: counter, state and configuration macros in two columns from the north edge, logic between them and in the band below. Later partition runs keep this floorplan.

## Status

The RTL is frozen at commit `1708156`, and a later change to it needs a reason from a report, a review or a failing test, named in its commit. `make signoff` at commit `85b0a33` rebuilt both levels from a clean checkout (run `top_third_route`). The top passed every check of the sign-off command except `levels`, which fails because the partition's own run failed on slew at FF: the 21 far loads of one 82-fanout net reached 332 ps against 320 ps. That net is still open (runs `part_seventh_route`, `part_eighth_route`), so the block is not signed off. Open items are listed in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, lowest partition | at least 23.8 bytes a cycle | 23.872 | bench `workload` (part_fourth_route) |
| latency, worst frame | at most 13 cycles | 9 | bench `workload`, `latency` (part_fourth_route) |
| hunt, any of 192 positions | found within 4,800 stream bytes | 4,783 | bench `hunt` (part_fourth_route) |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 (top), 28 of 30 and 20 of 20 (partition) | signoff `mutants`, commit `e07158b` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `coverage`, commit `e07158b` |
| partition cells, first synthesis | 26,000 estimated, 19,500 planned after it, at most 39,000 | 19,458 | runs/synthesis.rst |
| top cells of its own, first synthesis | 12,000 estimated, 2,850 planned after it, at most 5,700 | 2,817 | runs/synthesis.rst |
| partition starting utilization | 46% | 46.16% | `make util-part`, part_fourth_route |
| partition setup at SS, routed | 0 or better | +10.0 ps | part_sixth_route (top_third_route) |
| partition hold at FF, routed | 0 or better | +10.3 ps | part_sixth_route (top_third_route) |
| partition slew at FF | at most 320 ps | 332.2 ps on 21 pins (miss) | part_sixth_route (top_third_route) |
| partition DRC, LVS (traced) | none beyond a stock block's | 0, 0 | part_sixth_route (top_third_route) |
| partition IR drop, static | 2% of the 3% per rail | 0.649% | part_sixth_route (top_third_route) |
| SLVT share, partition | at most 35% | 0.42% | `make slvt-part`, top_third_route |
| partition tree, insertion and skew at SS | 595 ps, 100 ps | 209.3 ps, 64.5 ps | `make clock-part`, part_eighth_route |
| partition control against core tree | within 20 ps | 10.8 ps (39.9 ps in part_sixth_route, fixed since) | `make clock-part`, part_eighth_route |
| scan chains, partition | 8 chains, every scan flop | 8 chains, 2,895 of 2,895 | `make scan-part`, top_third_route |
| block insertion delay, `clk_core` at SS | at most 595 ps | 573.5 ps | `make clock-top`, top_third_route |
| block skew, `clk_core` at SS | at most 100 ps | 99.5 ps | `make clock-top`, top_third_route |
| trunks at each partition (design review R10) | within 10 ps | up to 12.0 ps at SS (miss) | `make clock-top`, top_third_route |
| top registers against partition registers (R7) | one mean arrival | within 15.7 ps | `make clock-top`, top_third_route |
| top setup at SS, hold at FF | 0 or better | 0 ps (latch borrowing), +8.9 ps | top_third_route |
| top IR drop, static | 1% of the 3% per rail | 0.693% | top_third_route |
| IR drop of both levels, VDD | at most 3% | 0.649% + 0.693% = 1.342% | `make ir-sum`, top_third_route |
| scan chains, whole block | 8 chains, every scan flop | 8 chains, 24,077 of 24,077 | `make scan-top`, top_third_route |
| SLVT share, whole block | at most 35% | 0.44% | `make slvt-top`, top_third_route |
| flat timing across the hierarchy | 0 or better | hold -2.5 ps at FF on one partition-to-top path (miss); inside the partitions +10.3 ps | `make flat-timing`, top_third_route |
| power at TT | | 449.9 mW, 444.5 mW of it the partitions | top_third_route |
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
