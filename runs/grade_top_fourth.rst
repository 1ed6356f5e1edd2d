grade_top_fourth: the grade's top on grade_sixth_route, within every partition budget
====================================================================================

The top was built again around the views of grade_sixth_route's partition (``make handoff-part-1250
final-top-1250`` at commit 8fa016f, 8 threads) and judged by the sign-off command with its record written
(``signoff run signoff/osudm_top_1250.toml -j 10 --record``) and by the own checks of the top::

   SIGNOFF PASS osudm_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=484.7 ... setup_slack_ns=0 hold_slack_ns=0.010461 ...

Setup is 0 ps through latch borrowing into the lockup latches, hold +10.5 ps at FF, the static IR drop 0.747%
on VDD (``make ir-sum-1250``: 0.729% + 0.747% = 1.476% of the 3%), power 484.7 mW at TT, 29 of 30 mutants (the
delineator survivor of revisions B and C, which ``make mutant-proof`` proves changes no output) and 20 of 20
in control, coverage 100% of lines and branches.

The trunk trim read the two trunks 4.6 ps apart after routing and swapped one SLVT repeater to LVT
(``clk_ctrl_trunk_w_e_1``) for 2.9 ps predicted; ``make clock-top-1250`` then read -2.1 to +2.9 ps at SS and
-2.9 to +0.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make top-side-delays-1250``
     - within every budget of the partition: at SS ``rx_*`` 115.0 ps (150 beside the framer's 320 ps), ``tx_*`` 38.4 ps (50), ``rst_core_n`` 362.6 ps (450), ``rst_ctrl_n`` 293.1 ps and ``spine_req_*`` 365.3 ps (640), ``spine_rsp_*`` 129.7 ps and ``alarm`` 232.2 ps (640); at FF the band registers capture the responses up to 40.6 ps and the alarms up to 27.7 ps after the mean arrival (50)
   * - ``make handoff-top-1250``
     - pass: clock tree paths 396.8 to 498.5 ps at SS, 318.7 to 395.0 ps at TT, 273.9 to 338.8 ps at FF (rising); every arc and setup arc faster at each faster corner
   * - ``make clock-top-1250``
     - pass: ``clk_core`` 576.5 ps and 80.5 ps, ``clk_ctrl`` 556.1 ps and 33.3 ps at SS (caps 595 and 714 ps, skew 100 ps); the top's registers +4.0 ps (core) and +5.1 ps (control) from the partitions' mean at SS, -1.1 and +4.8 ps at FF
   * - ``make flat-timing-1250``
     - pass: setup 0 ps within the top (latch borrowing), +35.2 ps top to partition, +19.7 ps within a partition, +171.8 ps partition to top; hold +7.3 ps within a partition, +9.3 ps within the top, +19.5 ps top to partition, +41.2 ps partition to top
   * - ``make paths-top-1250``
     - worst register path +214.6 ps
   * - ``make scan-top-1250``, ``make scan-inputs-top-1250``
     - pass: 8 chains, 24,037 of 24,037 flops
   * - ``make util-top-1250``, ``make slvt-top-1250``
     - pass: 38.20%, 291 SLVT cells of 177,466 (0.16%)

Flat hold within a partition is +7.3 ps, the partition's own figure, where grade_top_second read 5.6 ps less.

The grade's final DEF, GDS and database of both levels (grade_sixth_route and this run) are in
``runs/layout_checksums.txt``, so that the release run compares them.

.. image:: grade_top_fourth.png
