# OSU frame delineator and demapper

`osudm_top` takes eight ODU streams from the framer, one per line port, and hands the payload of every OSU frame of an enabled connection to the cross-connect. Each stream is served by one copy of the partition `osudm_part`, which removes the ODU and OPU overhead, finds the 192-byte OSU frames, checks each header's CRC, looks the connection label up in tables of 512 connections, checks the sequence number and sends the realigned payload out tagged with the connection ID and error flags. The top holds the AXI4-Lite slave, the spine that carries host accesses to the partitions, and alarm and interrupt collection. The kit is ASAP7, the core clock is 1.125 GHz and the control clock is half of it. A speed grade of revision C's function at 1.25 GHz is signed off in release 1.2 (section Speed grade 1.25 GHz).

![signed-off partition](runs/part_signed_off.png)

Revision A's `osudm_part` as signed off in runs `budgets_1125` and `release_1_3` (the layout of releases 1.0 to 1.2 with two buffers swapped in place, which the picture does not tell apart), drawn by `make part-image` from the signed-off GDS with the FakeRAM outlines and signal pins taken from their LEF: counter, state and configuration macros in two columns from the north edge (slate, signal pins red), placed cells (brown) and fill (dark grey) between and below them, routing coloured per pixel by the layer that is densest there against its own average (M2 blue, M3 green, M4 red, M5 amber, M6 violet), power straps in faint grey and the I/O pins in white along the north and south edges.

## Status

The block has three revisions, each built by `make signoff` from a clean checkout and judged at both levels:

| Revision | Made from | Change | Partition | Top |
|---|---|---|---|---|
| A | the RTL and flow of this repository | the base design | `signoff/osudm_part.toml` | `signoff/osudm_top.toml` |
| B | A's routed partition, by ECO 1 | three failed headers in a row (eight in A) end SYNC, and the hunt resumes at the failed header's byte plus 193 | `signoff/osudm_part_eco1.toml` | `signoff/osudm_top_eco1.toml` |
| C | B's routed partition, by ECO 2 | a sequence number that jumps to zero on a connection's first frame after enabling is a restart, not an error | `signoff/osudm_part_eco2.toml` | `signoff/osudm_top_eco2.toml` |

**Release 1.3 is commit `0b42ced`.** At that commit one `make signoff` from a clean checkout (run `release_1_3`, `runs/release_1_3.rst`) built revisions A, B and C and the 1.25 GHz grade at both levels, in four lanes side by side, in 2 h 12 min on 15 cores. It gave SIGNOFF PASS with `--release` on all eight configurations, each comparing its figures with its record in `runs/signoff.csv`, passed every own check of every revision and of the grade, `make top-side-delays` on the tops of A, B and C and `make top-side-delays-1250` on the grade's among them, and found every final DEF and GDS equal to `runs/layout_checksums.txt`. The partitions' OpenDB databases again hold a few records in another order, while everything written from them is equal (`runs/release_1_3.rst`, section Layouts). The git tag `release-1.3` marks the commit (`git tag release-1.3 0b42ced` where a checkout lacks it).

| Configuration | Verdict in release_1_3, with `--release` | Setup at SS, hold at FF |
|---|---|---|
| `osudm_part` (A) | SIGNOFF PASS, 29 passed | +36.3 ps, +7.3 ps |
| `osudm_top` (A) | SIGNOFF PASS, 30 passed | 0 ps (latch borrowing), +11.1 ps |
| `osudm_part_eco1` (B), `osudm_part_eco2` (C) | SIGNOFF PASS, 30 passed each | +31.5 and +32.1 ps, +7.3 ps |
| `osudm_top_eco1` (B), `osudm_top_eco2` (C) | SIGNOFF PASS, 30 passed each | 0 ps, +11.1 ps |
| `osudm_part_1250` (grade) | SIGNOFF PASS, 29 passed | +7.5 ps, +7.3 ps |
| `osudm_top_1250` (grade) | SIGNOFF PASS, 30 passed | 0 ps, +10.5 ps |

What changed from release 1.2 (commit `9f162ea`, tag `release-1.2`, run `release_1_2`):

- The partitions of A, B and C are signed off and handed over against budgets derived from revision A's routed top (plan, section Port budgets; `constraints/derived_1125`): 480 ps on `rx_*`, 490 ps on `tx_*`, 400 ps on `rst_core_n`, 40% of the control clock's period on its band ports, and the responses' and alarms' hold from 30 ps after the mean arrival. The earlier budgets (395, 485 and 355.5 ps, and the hold at the mean arrival) were short of what the routed top takes. Revision A's layout stages keep their constraints, so its final layout is unchanged.
- Under the derived budgets every revision's final partition missed setup at SS on the core reset's fan-out (run `budgets_1125`: by 4.7 ps in A, 11.5 ps in B and 10.9 ps in C). Each revision's signed-off partition is its final layout with the first two buffers behind `rst_core_n` swapped to SLVT (stage `6_2_budget_swap`, `eco/budget_swaps.txt`, doc/eco.rst), with its placement and wires unchanged. The top's layout stages read the views of A's final partition, and each top's final stage merges its revision's signed-off partition, so the tops' GDS changed and their DEF did not.
- `make top-side-delays` in each lane of `make signoff` compares the top's side of every partition pin class with the partition's budgets and fails where a class passes one.
- The interface specification and the plan state the latency stages, the top's scan order, `ctrl_phase` in test mode, the output link, the slave's choice of transfer, the held word, the reset edge counts and `tx_*` on a core reset as the RTL has them.

Release 1.2 is commit `9f162ea`. At that commit two clean checkouts side by side (run `release_1_2`, `runs/release_1_2.rst`) ran `make signoff-abc` (revisions A, B and C, 4 h 50 min) and `make signoff-1250` (the grade, 4 h 23 min), with SIGNOFF PASS with `--release` on all eight configurations, every own check passed and every final DEF and GDS equal to its reference. The git tag `release-1.2` marks the commit.

What changed from release 1.1.1 (commit `dc1522d`, tag `release-1.1.1`, run `release_1_1_1`):

- The 1.25 GHz speed grade (section Speed grade 1.25 GHz), with its RTL patch, constraints, flow settings, configurations and `make signoff-1250`. Nothing of revision A's inputs changed, and A, B and C rebuilt the same final layouts.
- The hand-off views of a top give the clock tree paths of the whole block, the partitions' trees included. The views of A's top in releases 1.0 to 1.1.1 give them without the partitions' trees, with the maximum below the minimum (doc/integration.rst); `check_views.py` now fails such a view, and `make views-bad` shows it failing.
- `make signoff-abc` and `make signoff-1250` run the lanes alone, and the checksum step compares the levels that a run built.

Release 1.1.1 is commit `dc1522d`. At that commit one `make signoff` from a clean checkout (run `release_1_1_1`, `runs/release_1_1_1.rst`, 4 h 35 min) built revisions A, B and C at both levels, gave SIGNOFF PASS with `--release` on all six configurations, each comparing its figures with its record in `runs/signoff.csv`, passed every own check of every revision, and found every final DEF and GDS equal to `runs/layout_checksums.txt`. The git tag `release-1.1.1` marks the commit (`git tag release-1.1.1 dc1522d` where a checkout lacks it). Release 1.1 (`c95d800`, run `release_1_1`) and release 1.0 (`3b745af`, run `release_1_0`) came before it.

Revision A's final partition layout is byte for byte that of releases 1.0 to 1.3 and of run `top_fourth_route` (commit `ec485d7`), on which the ECOs are made, and A's top database is that of release 1.1; the signed-off partition adds the two swaps, and the top's GDS merges it. The partitions of B and C are those of run `eco_third`, built the same in three checkouts. The RTL is frozen at commit `1708156`; each ECO's change to it is a patch in `eco/`, which make applies to a copy (doc/eco.rst). `signoff/pending` lists nothing of revisions A, B and C.

What changed from release 1.0 (commit `3b745af`, tag `release-1.0`, run `release_1_0`):

- The ECO stage patches each revision at rectification points: nets of the routed start database that take a new driver, so that the registers behind them keep their gates. Each point is proved before it is taken, and every output it reaches is proved equal to the new synthesis once the patch is built (doc/eco.rst, run `eco_second`). ECO 1 now adds 117 cells (103 and 14 hold cells; 241 in release 1.0), ECO 2 adds 10 (101), and revision C stands 127 cells from revision A's placement (342). `make eco-size` holds all three figures to 300. The RTL, the ECO RTL patches, the interface sections and the benches are those of release 1.0 (`git diff release-1.0 -- rtl tb eco/eco1_rtl.patch eco/eco2_rtl.patch` is empty).
- The top's tree stage no longer runs `optimize_mirroring`, which mirrored a different number of cells from the same placement in two runs. Four clean builds of the top since then gave the same DEF, GDS and database, and `make checksums` writes the sums of every final layout for the run records.

What changed from release 1.1 (commit `c95d800`, tag `release-1.1`, run `release_1_1`):

- The bench has a tenth run, `counter_wrap`, which preloads counter rows through the counter macro's bench model at counts just below a carry into bit 28, into bit 31 and below the wrap to 0, so that the upper bits of `frames` and `seq_errors` are tested (doc/verification.rst). The sign-off configurations name that model for `fakeram_256x64`.
- The ECO stage took the order of its rectification points from OpenDB handles, which are memory addresses, so revisions B and C came out differently on a second machine. It now sorts by name, and B and C have new layouts with the same cell counts (run `eco_third`). `make signoff` compares every final DEF and GDS with `runs/layout_checksums.txt` and fails where one differs.
- With the new run every partition draw catches the counter bank's write data bit 28 stuck at 0. `make mutant-proof-state-enable` proves that the state enable mutant, the one survivor of the partition draws of A and B, changes no output, and doc/verification.rst lists every survivor as proved or argued.
- The picture above is drawn from the signed-off GDS.

Open:

- ECO 1 adds 103 cells and 14 hold cells against the requirements' estimate of about 50 gates, since no net of revision A carries the failed header's position or address plus one, and each of those register bits and the header wait's bits take a point of their own (about 90 cells). ECO 2's 10 cells are below its estimate of about 40.
- The top's trunks differ by up to 9.4 ps at a partition's clock pins (release_1_1_1, release_1_3), within design review R10's 10 ps by only 0.6 ps; release 1.0's top had 5.3 ps.
- Every timing figure that involves the SRAMs rests on the macros' only view, which is typical (see below).
- The ECO layouts were shown to repeat in three checkouts on one machine, with different paths, build folders and environments. Runs `budgets_1125` and `release_1_3` rebuilt every layout of A, B and C and every ECO stage output from an empty build folder, equal to the committed sums; a build on a second machine whose hardware is known to differ has not been made.
- The partitions' OpenDB databases store a few records in an order that is not fixed: in releases 1.2 and 1.3 they differed from the committed sums in one region of the same bytes in another order, while every DEF, GDS, netlist and SPEF written from them was equal (`runs/release_1_3.rst`, section Layouts). The cause has not been traced, and `make checksums` lists the databases without failing on them.
- The realigner's last-word flag mutant (an extra draw's survivor) is argued, not proved: `make mutant-proof-queue-flag` fails, because the proof of the queue timing that it assumes passed once in 17 minutes and then did not finish within the target's 30 minutes.

The targets below are those of revision A, from run `release_1_3` (commit `0b42ced`), which measured them on the signed-off partition and the tops that merge it, unless the row names another run: `release_1_1_1` (commit `dc1522d`) for the benches' figures, which the RTL and benches of every later release repeat, or `top_fourth_route` (commit `ec485d7`) for synthesis counts that were not measured again. The revisions' own figures follow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, lowest partition | at least 23.8 bytes a cycle | 23.872 | bench `workload`, release_1_1_1 |
| latency, worst frame | at most 13 cycles | 9 | bench `workload`, `latency`, release_1_1_1 |
| hunt, any of 192 positions | found within 4,800 stream bytes | 4,783 | bench `hunt`, release_1_1_1 |
| mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30 and 20 of 20 (top), 29 of 30 and 20 of 20 (partition) | signoff `mutants`, release_1_3 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff `coverage`, release_1_3 |
| partition cells | 26,000 estimated, 19,500 planned after the first synthesis, at most 39,000 | 19,458 at the first synthesis, 17,696 logic cells signed off | runs/synthesis.rst, top_fourth_route |
| top cells of its own | 12,000 estimated, 2,850 planned after the first synthesis, at most 5,700 | 2,817 at the first synthesis, 2,670 logic cells signed off | runs/synthesis.rst, top_fourth_route |
| die area, partition | at most 11,472 um2 | 11,471.5 um2 (75.6 x 151.74 um) | release_1_3 |
| die area, top | at most 120,506 um2 | 120,505.7 um2 (717.552 x 167.94 um) | release_1_3 |
| partition starting utilization | 46% | 46.16% | `make util-part`, release_1_3 |
| partition setup at SS, routed | 0 or better | +36.3 ps under the derived budgets (+18.6 ps on the final layout under the earlier ones, release_1_1_1) | release_1_3 |
| partition hold at FF, routed | 0 or better | +7.3 ps | release_1_3 |
| partition slew | at most 320 ps | 237.3 ps at SS, 221.4 ps at FF | `make slew-part`, release_1_3 |
| position loop setup at SS | at least 89 ps | +281.3 ps | `make paths-part`, release_1_3 |
| partition DRC, LVS (traced) | none beyond a stock block's | 0, 0 | release_1_3 |
| partition IR drop, static | 2% of the 3% per rail | 0.631% | release_1_3 |
| SLVT share, partition | at most 35% | 0.05% (11 cells) | `make slvt-part`, release_1_3 |
| partition tree, insertion and skew at SS | 595 ps, 100 ps | 191.4 ps, 26.4 ps | `make clock-part`, release_1_3 |
| partition control against core tree | within 20 ps | -1.4 ps at SS, -5.5 ps at FF | `make clock-part`, release_1_3 |
| scan chains, partition | 8 chains, every scan flop | 8 chains, 2,895 of 2,895 | `make scan-part`, release_1_3 |
| block insertion delay, `clk_core` at SS | at most 595 ps | 573.4 ps | `make clock-top`, release_1_3 |
| block skew, `clk_core` at SS | at most 100 ps | 75.1 ps | `make clock-top`, release_1_3 |
| block insertion delay, `clk_ctrl` at SS | at most 714 ps | 544.5 ps | `make clock-top`, release_1_3 |
| block skew, `clk_ctrl` at SS | at most 100 ps | 42.6 ps | `make clock-top`, release_1_3 |
| trunks at each partition (design review R10) | within 10 ps | -9.3 to +6.2 ps at SS, -9.4 to +5.9 ps at FF | `make clock-top`, release_1_3 |
| top registers against partition registers (R7) | one mean arrival | within 6.8 ps (`clk_core` -5.8 ps at SS, -6.8 ps at FF) | `make clock-top`, release_1_3 |
| top setup at SS, hold at FF | 0 or better | 0 ps (latch borrowing into the lockup latches), +11.1 ps | release_1_3 |
| top IR drop, static | 1% of the 3% per rail | 0.672% | release_1_3 |
| IR drop of both levels, VDD | at most 3% | 0.631% + 0.672% = 1.304% | `make ir-sum`, release_1_3 |
| scan chains, whole block | 8 chains, every scan flop | 8 chains, 24,077 of 24,077 | `make scan-top`, release_1_3 |
| SLVT share, whole block | at most 35% | 0.10% (169 of 176,679 cells) | `make slvt-top`, release_1_3 |
| flat timing across the hierarchy | 0 or better | setup 0 ps within the top (latch borrowing) and +32.6 ps top to partition, hold +7.3 ps at FF within a partition and +23.7 ps partition to top | `make flat-timing`, release_1_3 |
| power at TT | | 436.45 mW | release_1_3 |
| top side of the partition budgets | within them | `rx_*` 115.8 ps (480 - 355 = 125), `tx_*` 40.7 ps (490 - 445 = 45), `rst_core_n` 379.0 ps (400), `rst_ctrl_n` 232.2 ps and `spine_req_*` 316.7 ps (711), `spine_rsp_*` 130.3 ps and alarms 262.7 ps (711); at FF responses captured 25.3 ps and alarms 16.8 ps after the mean (30) | `make top-side-delays`, release_1_3 |

Revisions B and C, from run `release_1_3` (commit `0b42ced`) unless the row names another run, whose ECO layouts are byte for byte those of `eco_third` (`runs/eco_third.rst` gives the pictures, `runs/eco_second.rst` the rectification points, taken there in another order, and `runs/release_1_0.rst` the figures of release 1.0's larger patches):

| Target | Specification | Revision B | Revision C | Run |
|---|---|---|---|---|
| cells added or moved by the ECO | at most 300 | 117 added (103 and 14 hold cells), 0 moved (112 removed) | 10 added, 0 moved (2 removed) | `make eco-size`, release_1_3 |
| revision C against revision A | at most 300 | | 127 added, 0 moved (114 removed) | `make eco-size`, release_1_3 |
| threshold swaps of the signed-off partition | at most 300 | 0 added or moved, 2 resized in place | 0 added or moved, 2 resized in place (127 added against revision A) | `make eco-size`, release_1_3 |
| rectification points | | 27 for 40 changed registers, 5 constants for removed ones | 3 for 6 changed registers | `5_3_eco_patch.rpt`, eco_third |
| equivalence to the changed RTL | proved | `equiv` PASS | `equiv` PASS | release_1_3 |
| base kept (ports, pins, outline, placement, tree) | `frozen` | PASS, 112 listed removals, 6 of them flops | PASS, 2 listed removals | release_1_1_1 |
| flops added, removed | new flops on existing leaves and chains | none added; 6 removed, all from chain 7 | none | eco_third |
| position loop setup at SS | at least 89 ps | +131.8 ps | +131.8 ps | `make paths-part`, release_1_3 |
| partition setup at SS, hold at FF | 0 or better | +31.5 ps, +7.3 ps under the derived budgets | +32.1 ps, +7.3 ps | release_1_3 |
| worst partition register path at SS | 0 or better | +99.9 ps | +99.9 ps (in the realigner, as in A) | `make paths-part`, release_1_3 |
| state macro read and `data_bank` to the `spare` write-back flop | 0 or better | +115.0 ps, +119.9 ps | +114.0 ps, +118.5 ps (no ECO cell on either; +270.7 ps through ECO 2's cells) | `make eco-paths`, release_1_3 |
| top setup at SS, hold at FF | 0 or better | 0 ps (latch borrowing, as in A), +11.1 ps | 0 ps, +11.1 ps | release_1_3 |
| partition tree, insertion and skew at SS | 595 ps, 100 ps | 191.4 ps, 26.4 ps | 191.4 ps, 26.4 ps | `make clock-part`, release_1_3 |
| block `clk_core` insertion and skew at SS | 595 ps, 100 ps | 573.4 ps, 75.1 ps | 573.4 ps, 75.1 ps | `make clock-top`, release_1_3 |
| flat timing across the hierarchy | 0 or better | setup 0 ps within the top (latch borrowing), +33.1 ps top to partition, +100.0 ps within a partition; hold +7.3 ps within a partition, +23.7 ps partition to top | setup 0 ps, +33.1 ps, +100.0 ps; hold +7.3 ps, +23.7 ps | `make flat-timing`, release_1_3 |
| IR drop of both levels, VDD | at most 3% | 0.631% + 0.672% = 1.304% | 1.304% | `make ir-sum`, release_1_3 |
| scan chains, partition and block | every scan flop | 2,889 of 2,889, 24,029 of 24,029 | the same | `make scan-part`, `make scan-top`, release_1_3 |
| SLVT share, partition | at most 35% | 0.05% | 0.05% | `make slvt-part`, release_1_3 |
| top side of the partition budgets | within them | A's figures: `rx_*` 115.8 ps, `tx_*` 40.7 ps, `rst_core_n` 379.0 ps; responses 25.3 ps after the mean at FF | the same, `rst_core_n` 379.1 ps | `make top-side-delays`, release_1_3 |
| mutants caught, partition and top | 26 of 30, and 14 of 20 in control | 29 and 29 of 30, 20 of 20 | 30 and 29 of 30, 20 of 20 | signoff `mutants`, release_1_3 |
| power at TT, partition and top | | 53.87 mW, 436.42 mW | 53.88 mW, 436.46 mW | release_1_3 |

The SRAMs are the kit's `fakeram` macros, whose only timing view is typical, so every figure that rests on them is an estimate.

## Speed grade 1.25 GHz

The grade implements revision C's function again from synthesis at `clk_core` = 800 ps and `clk_ctrl` = 1,600 ps, in the same partition and top outlines (plan, section Speed grade 1.25 GHz). Its RTL is revision C's with one patch, `grade/1250_rtl.patch`, which moves the last stage of the core reset pipeline from the top's band into each partition, so that the reset reaches the same logic on the same edge while its fan-out starts from a flop beside it. Its partition's core-clock budgets are the top's side of each path as measured on a routed top (`make top-side-delays`), its control-clock band budgets 40% of that clock's period as at 1.125 GHz, and its top trims the two clock trunks after routing (`make trim-top`). Its configurations are `signoff/osudm_part_1250.toml` and `signoff/osudm_top_1250.toml`, whose limits are the specification's for the grade, and its builds are `make TARGET-1250`.

The grade is signed off in releases 1.2 and 1.3. In release 1.3 (commit `0b42ced`, run `release_1_3`) its lane of `make signoff` from a clean checkout gave SIGNOFF PASS with `--release` on `osudm_part_1250` (29 passed) and `osudm_top_1250` (30 passed), each comparing its figures with its record in `runs/signoff.csv`, passed every own check of both levels, `make top-side-delays-1250` among them, and rebuilt the final DEF and GDS of runs `grade_sixth_route` (partition) and `grade_top_fourth` (top, built on that partition), as release 1.2 (`make signoff-1250`) had. So every figure below, measured on those runs, is also the releases' (`runs/release_1_2.rst` lists them). The top's side of every partition pin class is within the partition's budgets, and `signoff/pending` is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed with `--release` (`osudm_part_1250`) | release_1_2, release_1_3 (28 passed in grade_sixth_route, which wrote the record) |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed with `--release` (`osudm_top_1250`), setup 0 ps (latch borrowing), hold +10.5 ps | release_1_2, release_1_3 (29 passed in grade_top_fourth, which wrote the record) |
| throughput, latency | at least 23.8 bytes a cycle, at most 13 cycles | 23.872, 9 | bench at 800 ps, grade_sixth_route |
| mutants, coverage, partition | 26 of 30 and 14 of 20, 90% | 30 of 30 and 20 of 20, 100% of lines and branches | grade_sixth_route |
| mutants, coverage, top | 26 of 30 and 14 of 20, 90% | 29 of 30 and 20 of 20, 100% | grade_top_fourth |
| partition setup at SS, hold at FF | 0 or better | +7.5 ps, +7.3 ps | grade_sixth_route |
| position loop setup at SS | at least 80 ps | +213.7 ps | `make paths-part-1250`, grade_sixth_route |
| partition cells | at most 39,000 | 19,362 at synthesis, 20,986 routed | grade_sixth_route |
| partition starting utilization | 46% | 46.08% | `make util-part-1250`, grade_sixth_route |
| SLVT share, partition and block | at most 35% | 0.12% (25 cells), 0.16% (291 cells) | `make slvt-part-1250`, `make slvt-top-1250`, grade_sixth_route and grade_top_fourth |
| partition tree at SS, insertion and skew | 595 ps, 100 ps | 199.4 ps, 35.2 ps | `make clock-part-1250`, grade_sixth_route |
| partition control tree against core tree | within 20 ps | -2.6 ps at SS, -6.2 ps at FF | `make clock-part-1250`, grade_sixth_route |
| partition slew | at most 320 ps | 232.8 ps at SS | `make slew-part-1250`, grade_sixth_route |
| block insertion delay and skew, `clk_core` at SS | 595 ps, 100 ps | 576.5 ps, 80.5 ps | `make clock-top-1250`, grade_top_fourth |
| block insertion delay and skew, `clk_ctrl` at SS | 714 ps, 100 ps | 556.1 ps, 33.3 ps | `make clock-top-1250`, grade_top_fourth |
| trunks at each partition (design review R10) | within 10 ps, aim 5 ps | -2.1 to +2.9 ps at SS, -2.9 to +0.2 ps at FF | `make clock-top-1250`, grade_top_fourth |
| top registers against partition registers (R7) | one mean arrival | +4.0 ps (core) and +5.1 ps (control) at SS | `make clock-top-1250`, grade_top_fourth |
| flat timing across the hierarchy | 0 or better | setup 0 ps within the top (latch borrowing), +35.2 ps top to partition, +19.7 ps within a partition; hold +7.3 ps within a partition, +9.3 ps within the top | `make flat-timing-1250`, grade_top_fourth |
| IR drop of both levels, VDD | at most 3% (2% and 1%) | 0.729% + 0.747% = 1.476% | `make ir-sum-1250`, grade_sixth_route and grade_top_fourth |
| scan chains, partition and block | every scan flop | 8 chains, 2,890 and 24,037 flops | `make scan-part-1250`, `make scan-top-1250`, grade_sixth_route and grade_top_fourth |
| top side of the partition budgets | within them | `rx_*` 115.0 ps (150), `tx_*` 38.4 ps (50), `rst_core_n` 362.6 ps (450), `spine_req_*` 365.3 ps (640), alarms 232.2 ps (640); responses captured 40.6 ps after the mean at FF (50) | `make top-side-delays-1250`, release_1_3 (measured on grade_top_fourth's layout) |
| hand-off views of the top | `views.rpt` passes | pass, clock tree paths 396.8 to 498.5 ps at SS | `make handoff-top-1250`, grade_top_fourth |
| power at TT, partition and top | | 59.87 mW, 484.7 mW | grade_sixth_route, grade_top_fourth |

The grade's partition budgets were derived twice more from its own tops: `rx_*` from 450 to 470 ps after run `grade_top_second`, and the control clock's band ports back to 40% of that clock's period after run `grade_top_third`, whose flow had moved `spine_req_*` by 45 ps (plan, section Speed grade 1.25 GHz). Earlier runs of the grade are listed in runs/index.rst.

Open in the grade:

- The grade's partition and top were built in one checkout of one machine each time, as A's were; a build on a second machine has not been made. The partition's OpenDB database stores a few records in an order that is not fixed (`runs/release_1_2.rst`, section Layouts), and differed from the committed sum again in release 1.3.
- The views of releases 1.0 to 1.1.1 give the top's clock tree paths without the partitions' trees, with the maximum below the minimum (doc/integration.rst). The views are now written with the block's insertion, and `make views-bad` shows the check that catches the old ones.

## Tools

The project needs the installed sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, SymbiYosys (`sby`) with ABC, Verilator, Icarus Verilog, Python 3 with pytest, and Rumur for the Murphi models. The sign-off command is the project's sign-off and is used as installed. The project's own scripts cover only what it does not measure: the scan shift and the scan-input proof, the four-state simulation, the clock report, flat timing, starting utilization, the SLVT share, the IR drop of both levels added per rail, the ECO size and `[frozen]` exception checks, the layout checksums, and two mutant proofs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's tests, the four-state runs (and the runs that must fail), the testbench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with the floorplan check, `signoff run --early` on the placed partition and the top's netlist, the 1.25 GHz grade's benches at its period (`signoff run --only lock,design,bench` at both levels) and its partition through global placement with `signoff run --early`, and the ECO benches (`make eco-bench`) |
| `make signoff` | revisions A, B and C and the 1.25 GHz grade from a clean checkout to GDS at both levels, the sign-off command on each of the eight configurations with `--release` (`GRADE_SIGNOFF_FLAGS` sets the grade's own flags), which compares every figure with its record in `runs/signoff.csv`, and every own check of each revision and of the grade, in four lanes side by side, outside CI; 2 h 12 min on 15 cores for all four lanes in release_1_3 (in release_1_2, whose layout steps each took about twice as long, 4 h 50 min for `make signoff-abc` and 4 h 23 min for `make signoff-1250` side by side); a summary in `build/full_signoff/summary.txt`; `make signoff-abc` runs revisions A, B and C alone and `make signoff-1250` the grade alone (`SIGNOFF_LEVELS` picks any of the lanes `part`, `top`, `eco`, `grade`), each comparing the layouts it built with `runs/layout_checksums.txt` |
| `make final-part` | the partition through placement, clock trees, routing and the final database and GDS in `build/osudm_part/`, and the signed-off partition (`6_2_budget_swap`), the final layout with the threshold swaps of `eco/budget_swaps.txt` |
| `make handoff` | the hand-off views of every revision and level in `build/handoff/<revision>/<level>/`, each level's `views.rpt` checking its Liberty views across corners (a top's clock tree paths span its registers and its partitions' trees), `make views-bad` that check failing on bad input, `make handoff-diff` to compare them file by file, and `make handoff-arcs` to report how far the Liberty arcs and areas of B and C move against A's (doc/integration.rst) |
| `make final-top` | the top from its netlist to GDS, with the partition from its views |
| `make scan-part`, `make scan-top` | the shift through every scan chain of a level's final netlist |
| `make scan-inputs-part`, `make scan-inputs-top` | the proof that scan links carry no functional path while `scan_en` is low, on which the functional mode's setup false paths to them rest |
| `make fourstate`, `make fourstate-netlist` | the four-state Icarus runs of both levels' RTL, and of the routed partition |
| `make clock-part`, `make clock-top`, `make flat-timing` | insertion and skew, and flat timing of the top with the partitions' netlists and parasitics |
| `make util-part`, `make util-top`, `make slvt-part`, `make slvt-top`, `make ir-sum` | starting utilization, SLVT share, and the IR drop of both levels per rail |
| `make slew-part`, `make paths-part`, `make paths-top`, `make checks-bad` | the nets with the least slew margin, the worst setup paths by class, and the utilization, SLVT and IR checks failing on bad inputs |
| `make eco-rtl`, `make eco-bench` | the patched sources of revisions B and C under `build/eco/`, and their benches, which must pass there and fail on the frozen RTL |
| `make eco1-part`, `make eco2-part` | ECO 1 on revision A's routed partition and ECO 2 on revision B's, to GDS in `build/eco_flow/<revision>/`, with the size check (doc/eco.rst) |
| `make eco-size`, `make eco-size-bad`, `make eco-except-check`, `make eco-except-bad` | the cells added or moved by each ECO and by revision C against revision A, each at most 300, and the `[frozen]` exceptions against the removed cells, each also on a bad input |
| `make eco1-top`, `make eco2-top`, `make eco1-signoff`, `make eco2-signoff` | the revision's views and top, and the sign-off command on its partition and top |
| `make eco-paths` | the two setup paths into the state macro's `spare` write-back flop that ECO 2 changed, and the worst one through ECO 2's cells, on a revision's sign-off parasitics |
| `make checksums`, `make checksums-bad`, `make part-image` | the sums of every final layout's DEF, GDS and database and of every ECO stage output, compared with `runs/layout_checksums.txt` (a final DEF or GDS that differs fails, other outputs that differ are listed in stage order), the comparison failing on a changed sum, and the picture of the signed-off partition above from its GDS |
| `make mutant-proof`, `make mutant-proof-bad` | the proof that the delineator mutant which survives revision B's top-level mutant run changes no output, and the same proof failing on a mutant that does (doc/verification.rst) |
| `make mutant-proof-state-enable`, `make mutant-proof-state-enable-bad` | the proof that the host port's state enable mutant, which survives the partition mutant runs of A and B, changes no output of A and B, with the lookup timing it assumes, and the proofs failing on revision C and on a changed delineator |
| `make mutant-proof-counter-address`, `make mutant-proof-abandon`, `make mutant-proof-queue-flag` and each with `-bad` | the proofs that the counter address and abandon mutants of the partition and top draws change no output of A, with the lookup and ready timing they assume, and the same proofs failing on mutants that do; `mutant-proof-queue-flag` proves the last-word flag mutant only given the queue timing, whose own proof did not finish within its 30-minute limit, so the target fails and is listed as open (doc/verification.rst) |
| `make model` | the Murphi models of the host port and the table pipeline (outside CI) |
| `make grade-rtl`, `make grade-designs`, `make grade-designs-bad` | the 1.25 GHz grade's sources (revision C with `grade/1250_rtl.patch`) under `build/eco/G1250/`, its design files in `build/grade_1250/designs/` with only the periods and flow entries changed and a bench equal to revision C's, and that check failing on a bench with a run dropped |
| `make TARGET-1250` | any flow, hand-off or check target above on the grade's builds (`build/osudm_part_1250`, `build/osudm_top_1250`, `build/handoff/1250`), for example `make final-part-1250`, `make signoff` lane steps such as `make clock-top-1250`, or `make paths-placed-part-1250` for the path classes of the placed partition |
| `make trim-top` | the trunk trim on the routed top, which the grade's top runs between routing and the final stage (plan, section Speed grade 1.25 GHz) |
| `make top-side-delays`, `make top-side-delays-bad` | the top's side of every partition pin class on a routed top (revision A's, B's and C's in their lanes of `make signoff`, the grade's as `top-side-delays-1250`), from which the partitions' budgets are derived, compared with the partition's budgets: the target fails where a top's side passes one; the bad target shows the script failing on a class that matches no pin and the comparison failing on an `rx_*` budget 150 ps short |
| `make paths-part-bad` | the path list failing when the position loop is held to nine tenths of the period |

`.ci/run` installs what the checks need and runs `make ci`. Each flow stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `part/` the partition, `top/` the top, `common/` the wrappers of the SRAMs, the clock gate and the synchronizer |
| `tb/` | the self-checking top-level testbench, the four-state benches and the write-correct SRAM models they use |
| `model/` | the Python reference model and its tests, and the Murphi models in `murphi/` |
| `constraints/` | SDC for each level and mode (`func`, `shift`), each from its grade's periods and budgets (`grade.tcl`) and the shared mode constraints; `osudm_part/` holds the budgets under which revision A's partition was laid out, `derived_1125/` the partition's budgets derived from A's routed top, which its sign-off and hand-off read, and `grade_1250/` the 1.25 GHz grade's |
| `flow/` | ORFS synthesis settings of each level and grade (`osudm_*_1250` include the base ones), the project's OpenROAD stages and the hand-off scripts |
| `mk/` | make targets of the own checks, the hand-off views and the ECOs |
| `scripts/` | the floorplan check, the stage hashing and the own checks listed above |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `designs/` | the design descriptions read by the sign-off command |
| `doc/` | the interface specification, the plan, integration notes, the verification plan, the models and the design review |
| `eco/` | the RTL, testbench and design-file patches of the two ECOs, applied to copies of the frozen sources, and the threshold swaps of the signed-off partitions (`budget_swaps.txt`) |
| `grade/` | the 1.25 GHz grade's RTL patch on revision C, applied to a copy |
| `runs/` | the table of runs and a record of each run that decided something |
