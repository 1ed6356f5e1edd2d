grade_top_second: the grade's top on grade_fourth_route with the trim on the whole block
======================================================================================

The top was built again around the views of grade_fourth_route's partition, with the trunk trim that times
the offsets on the whole block (``make handoff-part-1250 final-top-1250`` at commit 1def684), and judged by the
sign-off command with its record written (``signoff run signoff/osudm_top_1250.toml -j 8 --record``) and by
the own checks of the top.

::

   SIGNOFF PASS osudm_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0 hold_slack_ns=0.007398 power_mw=484.71

Setup is 0 ps through latch borrowing into the lockup latches, hold +7.4 ps at FF, the static IR drop 0.747%
on VDD (``make ir-sum-1250``: 0.729% + 0.747% = 1.476% of the 3%), power 484.71 mW at TT on the workload at
800 ps, 29 of 30 mutants and 20 of 20 control mutants caught, and coverage 100%. The survivor is again the delineator
mutant of revisions B and C, which ``make mutant-proof`` proves changes no output.

Trunk trim
----------

The trim timed every SLVT repeater's swap to LVT alone at SS and FF and chose three (``5_3_trunk_trim.rpt``)::

   partition       SS  SS trim       FF  FF trim
   u_part0       -4.9      1.2     -4.9     -2.8
   u_part1       -1.1      5.0     -1.6      0.6
   u_part2       -8.6      3.8     -8.6     -4.4
   u_part3       -8.6      3.7     -8.3     -4.2
   u_part4       -4.9     -4.9     -4.1     -4.1
   u_part5       -4.9     -4.9     -4.2     -4.2
   u_part6        4.7      1.1      5.2      3.9
   u_part7        0.6      0.6      0.9      0.9
   largest offset 8.6 ps before, 5.0 ps with the swaps to BUFx16f_ASAP7_75t_L (5.0 ps predicted): kept
   swaps: clk_ctrl_trunk_w_2, clk_ctrl_trunk_w_e_1, clk_core_trunk_e_e_w_1

``make clock-top-1250`` on the sign-off parasitics read the same offsets, -4.9 to +5.0 ps at SS and -4.4 to
+3.9 ps at FF, and passed (grade_top_first: +4.6 to +14.2 ps at SS, failed).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-top-1250``
     - pass: ``clk_core`` 579.5 ps and 83.7 ps, ``clk_ctrl`` 553.5 ps and 63.2 ps at SS (caps 595 and 714 ps, skew 100 ps); trunks as above; the top's registers -7.0 ps (core) and +1.1 ps (control) from the partitions' mean at SS
   * - ``make flat-timing-1250``
     - pass: setup 0 ps within the top (latch borrowing), +37.6 ps top to partition, +7.0 ps within a partition; hold +2.2 ps within a partition, +6.9 ps within the top, +11.5 ps partition to top, +26.1 ps top to partition
   * - ``make paths-top-1250``
     - worst register path +209.7 ps, worst input +55.7 ps (``scan_in[7]`` into ``u_part0``)
   * - ``make scan-top-1250``, ``make scan-inputs-top-1250``
     - pass: 8 chains, 24,037 of 24,037 flops
   * - ``make util-top-1250``, ``make slvt-top-1250``, ``make fourstate-1250``
     - pass: 38.18%, 163 SLVT cells of 177,571 (0.09%), both levels' RTL
   * - ``make top-side-delays-1250``
     - against the partition's budgets: ``rst_core_n`` 318.7 ps (450), ``rst_ctrl_n`` 313.2 ps (340), ``spine_rsp_*`` 132.7 ps and ``alarm`` 235.6 ps (280), ``tx_*`` 38.8 ps (50); over them ``spine_req_*`` **343.6 ps** (340) and ``rx_*`` **141.7 ps** (130 beside the framer's 320 ps)
   * - ``make handoff-top-1250``
     - **fail**: ``views.rpt`` finds 1,747 setup arcs no faster at TT than at SS once the view's clock insertion is added back, the first ``axi_arvalid`` at 342.6 ps against 273.0 ps. In the SS view, as in all three views of revision A's top, the clock's ``max_clock_tree_path`` lies below its ``min_clock_tree_path`` (325.9 against 399.1 ps); in the grade's TT and FF views it lies above it (398.3 against 315.7 ps at TT), so the check adds a different insertion at TT. The cause is not yet found, and grade_top_first's views, which passed, were overwritten by this run.

Flat hold within a partition is 2.2 ps, 5.6 ps below the partition's own +7.8 ps, in line with the 4 to 6 ps by
which flat timing has read a block's hold worse than the block alone.

.. image:: grade_top_second.png
