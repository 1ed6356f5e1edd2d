Runs
====

One row for each run that decided something. Timing before the clock tree is with ideal clocks, scan flops, 5% OCV and the specification's uncertainty. Hold is not repaired before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 20 16 11 11 12 9 8 13

   * - Run
     - Stage reached
     - WNS (SS)
     - TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Area
   * - `synthesis <synthesis.rst>`_
     - synthesis, both levels
     -
     -
     -
     -
     -
     - 5,214.9 um2 (partition, with macros)
   * - `part_trial_place <part_trial_place.rst>`_
     - detailed placement
     - +67.0 ps
     - 0
     - -17.7 ps
     - 0
     - not run
     - core 75.6 x 151.2 um
   * - `part_first_route <part_first_route.rst>`_
     - GDS (no sign-off run)
     - +47.9 ps
     - 0
     - -2.3 ps
     - 0
     - 0 (router)
     - 50.1% utilization
   * - `part_second_route <part_second_route.rst>`_
     - GDS (no sign-off run)
     - +42.6 ps
     - 0
     - +2.9 ps
     - 0
     - 0 (router)
     - 3,362 hold buffers
   * - `part_full <part_full.rst>`_
     - first sign-off run
     - +43.0 ps
     - 0
     - +2.5 ps
     - 0
     - 6 (M5.W.3)
     - 50.8% utilization
   * - `part_third_route <part_third_route.rst>`_
     - sign-off run
     - +49.0 ps
     - 0
     - -2.0 ps
     - 0
     - 0
     - 4,101 hold buffers
   * - `part_fourth_route <part_fourth_route.rst>`_
     - sign-off run, every check passed
     - +51.0 ps
     - 0
     - +3.4 ps
     - 0
     - 0
     - 51.4% utilization
   * - `top_first_route <top_first_route.rst>`_
     - top GDS, trial sign-off run
     - 0.0 ps
     - 0
     - +9.1 ps
     - 0
     - 0 (router)
     - 77.1% of the top's core
   * - `top_second_route <top_second_route.rst>`_
     - make signoff, both levels
     - -16.7 ps
     - -32.3 ps
     - -93.9 ps (shift, SS)
     - 0
     - 0
     - 450.0 mW at TT
   * - `part_fifth_route <part_fifth_route.rst>`_
     - partition GDS, sign-off run
     - +10.0 ps
     - 0
     - +10.3 ps
     - 0
     - 0
     - 55.6 mW at TT
   * - `top_trial_m6 <top_trial_m6.rst>`_
     - top detailed route (flow extraction)
     - 0.0 ps
     - 0
     - +10.2 ps
     - 0
     - 0 (router)
     -
   * - `top_third_route <top_third_route.rst>`_
     - make signoff, both levels
     - 0 ps (top), +10.0 ps (partition)
     - 0
     - +8.9 ps (top), +10.3 ps (partition)
     - 0
     - 0
     - 449.9 mW at TT
   * - `part_seventh_route <part_seventh_route.rst>`_
     - partition GDS, sign-off timing checks
     - +3.0 ps (global route)
     - 0
     - +14.5 ps (global route)
     - 0
     - 0 (router)
     -
   * - `part_eighth_route <part_eighth_route.rst>`_
     - partition GDS, sign-off run
     - +18.3 ps
     - 0
     - +4.6 ps
     - 0
     - 0
     - 55.6 mW at TT
   * - `part_ninth_route <part_ninth_route.rst>`_
     - partition GDS (flow extraction)
     - +13.9 ps
     - 0
     - -4.2 ps (flow)
     - 0
     - 0 (router)
     - 2,706 hold cells
   * - `part_tenth_route <part_tenth_route.rst>`_
     - partition GDS, sign-off run
     - +21.6 ps
     - 0
     - +0.9 ps
     - 0
     - 0
     - 53.9 mW at TT, 1,104 hold cells
   * - `top_fourth_route <top_fourth_route.rst>`_
     - make signoff, both levels, SIGNOFF PASS
     - 0 ps (top, latch borrowing), +18.6 ps (partition)
     - 0
     - +10.5 ps (top), +7.3 ps (partition)
     - 0
     - 0
     - 436.4 mW at TT
   * - `eco_first <eco_first.rst>`_
     - ECO 1 and ECO 2 on the routed partition, both partitions SIGNOFF PASS
     - +18.9 ps (B), +18.8 ps (C)
     - 0
     - +7.3 ps (B, C)
     - 0
     - 0
     - 2,800.5 um2 (B), 2,804.7 um2 (C) of cells; 241 and 101 cells added
   * - `release_first <release_first.rst>`_
     - make signoff of revisions A, B and C; stopped by faults of the release flow, each configuration passed after the fixes
     - 0 ps (tops, latch borrowing), +18.6 ps (A partition)
     - 0
     - +11.0 ps (A top), +10.5 ps (B, C tops)
     - 0
     - 0
     - 436.4 mW at TT (A)
   * - `release_1_0 <release_1_0.rst>`_
     - make signoff of revisions A, B and C at 3b745af, every step passed: release 1.0
     - 0 ps (tops, latch borrowing), +18.6 ps (A partition)
     - 0
     - +10.7 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW at TT (A)
   * - `eco_second <eco_second.rst>`_
     - ECO 1 and ECO 2 at rectification points (117 and 10 cells, revision C 127 from A); both partitions signed off with their records; a top that repeats
     - 0 ps (tops), +19.2 ps (B partition), +19.2 ps (C partition)
     - 0
     - +11.1 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.42 mW at TT (B top)
   * - `release_1_1 <release_1_1.rst>`_
     - make signoff of revisions A, B and C at c95d800, every step passed, every layout equal to eco_second's: release 1.1
     - 0 ps (tops, latch borrowing), +18.6 ps (A partition), +19.2 ps (B, C partitions)
     - 0
     - +11.1 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW at TT (A)
   * - `eco_third <eco_third.rst>`_
     - ECO 1 and ECO 2 again with the points ordered by name, so that the layouts repeat across checkouts and machines; same cell counts (117, 10, 127); records renewed
     - 0 ps (tops), +19.2 ps (B partition), +19.3 ps (C partition)
     - 0
     - +11.1 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.42 mW at TT (B top)
   * - `release_1_1_1 <release_1_1_1.rst>`_
     - make signoff of revisions A, B and C at dc1522d, every step passed, every layout and ECO stage output equal to eco_third's: release 1.1.1
     - 0 ps (tops, latch borrowing), +18.6 ps (A partition), +19.2 ps (B), +19.3 ps (C)
     - 0
     - +11.1 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW at TT (A)
   * - `grade_first_route <grade_first_route.rst>`_
     - 1.25 GHz grade, revision C from synthesis at 800 ps with the 1.125 GHz settings: met at placement (+5.9 ps), routed; sign-off found the reset fan-out short against the measured budgets and the crossings from the scan inputs unbounded
     - -204.0 ps (sign-off, reset fan-out)
     - 73.8 ns
     - +6.0 ps
     - 0
     - 0
     - 59.91 mW at TT
   * - `grade_second_route <grade_second_route.rst>`_
     - the grade with the reset stage in the partition and measured budgets: equivalence, gate simulation and crossings pass; the scan inputs' hold multiplier counted the launching clock
     - +5.1 ps
     - 0
     - -778.2 ps (four scan inputs), +3.6 ps elsewhere
     - 0
     -
     -
   * - `grade_third_route <grade_third_route.rst>`_
     - the grade's partition from the committed constraints: SIGNOFF PASS osudm_part_1250, record written
     - +20.9 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 59.87 mW at TT
   * - `grade_top_first <grade_top_first.rst>`_
     - the grade's top on grade_third_route's views: SIGNOFF PASS osudm_top_1250, record written; flat timing passes; trunks 14.2 ps apart at SS after the first trim (R10 missed), 5.9 ps predicted and read on a copy with the trim on the whole block
     - 0 ps (latch borrowing)
     - 0
     - +11.4 ps
     - 0
     - 0
     - 484.71 mW at TT
   * - `grade_fourth_route <grade_fourth_route.rst>`_
     - the grade's partition with the control root's overshoot rule: control tree -2.8 ps from the core tree (24.7 ps before); every layout check passes
     - +15.6 ps
     - 0
     - +7.8 ps
     - 0
     - 0
     - 59.87 mW at TT
   * - `grade_top_second <grade_top_second.rst>`_
     - the grade's top on grade_fourth_route with the trim on the whole block: SIGNOFF PASS osudm_top_1250, record written; trunks -4.9 to +5.0 ps (R10 met), flat timing passes; the top's Liberty views fail the view check at TT
     - 0 ps (latch borrowing)
     - 0
     - +7.4 ps
     - 0
     - 0
     - 484.71 mW at TT
   * - `grade_fifth_route <grade_fifth_route.rst>`_
     - the grade's partition under the rx_* and control-input budgets derived from grade_top_second (470 and 370 ps): SIGNOFF PASS osudm_part_1250, record renewed; every own check passes
     - +7.6 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 59.87 mW at TT
   * - `grade_top_third <grade_top_third.rst>`_
     - the grade's top on grade_fifth_route: SIGNOFF PASS osudm_top_1250, record renewed; the views check passes with clock tree paths over the whole block; trunks -1.7 to +1.9 ps; rx_* within its new budget, spine_req_* 388.2 ps against 370 ps and the responses' hold 38.2 ps against 30 ps
     - 0 ps (latch borrowing)
     - 0
     - +11.0 ps
     - 0
     - 0
     - 484.62 mW at TT
   * - `grade_sixth_route <grade_sixth_route.rst>`_
     - the grade's partition with the control clock's band ports at 40% of its period and the responses' hold from 50 ps: SIGNOFF PASS osudm_part_1250, record renewed; every own check passes
     - +7.5 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 59.87 mW at TT
   * - `grade_top_fourth <grade_top_fourth.rst>`_
     - the grade's top on grade_sixth_route: SIGNOFF PASS osudm_top_1250, record renewed; the top's side within every partition budget, views, trunks (-2.1 to +2.9 ps), flat timing and every own check pass
     - 0 ps (latch borrowing)
     - 0
     - +10.5 ps
     - 0
     - 0
     - 484.7 mW at TT
   * - `release_1_2 <release_1_2.rst>`_
     - make signoff-abc and make signoff-1250 at 9f162ea from two clean checkouts side by side: SIGNOFF PASS with --release on all eight configurations, every step passed, every final DEF and GDS equal to its reference (partition databases: the same bytes, a few records in another order): release 1.2
     - 0 ps (tops, latch borrowing), +18.6 ps (A partition), +19.2 ps (B), +19.3 ps (C), +7.5 ps (grade partition)
     - 0
     - +11.1 ps (A, B, C tops), +10.5 ps (grade top), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW (A), 484.7 mW (grade) at TT
   * - `budgets_1125 <budgets_1125.rst>`_
     - A, B and C rebuilt from an empty build folder, every final layout equal to release 1.2's; partitions judged under the budgets derived from A's routed top, two reset buffers swapped to SLVT on each: SIGNOFF PASS on all six configurations (partitions with --record); make top-side-delays within the budgets on every top, over them with the earlier ones
     - 0 ps (tops, latch borrowing), +36.3 ps (A partition), +31.5 ps (B), +32.1 ps (C)
     - 0
     - +11.1 ps (tops), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW (A) at TT
   * - `release_1_3 <release_1_3.rst>`_
     - make signoff at 0b42ced from a clean checkout, all four lanes in 2 h 12 min: SIGNOFF PASS with --release on all eight configurations, every step passed, top sides within the partition budgets, every final DEF and GDS equal to its reference (partition databases: the same bytes, a few records in another order): release 1.3
     - 0 ps (tops, latch borrowing), +36.3 ps (A partition), +31.5 ps (B), +32.1 ps (C), +7.5 ps (grade partition)
     - 0
     - +11.1 ps (A, B, C tops), +10.5 ps (grade top), +7.3 ps (partitions)
     - 0
     - 0
     - 436.45 mW (A), 484.7 mW (grade) at TT
   * - `function_checks <function_checks.rst>`_
     - RTL
     -
     -
     -
     -
     -
     -
