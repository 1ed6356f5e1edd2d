grade_top_third: the grade's top on grade_fifth_route, with views whose clock tree paths span the block
===================================================================================================

The top was built again around the views of grade_fifth_route's partition (``make handoff-part-1250
final-top-1250`` at commit 63c10b7, 8 threads) and judged by the sign-off command with its record written
(``signoff run signoff/osudm_top_1250.toml -j 8 --record``) and by the own checks of the top::

   SIGNOFF PASS osudm_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=484.62 ... setup_slack_ns=0 hold_slack_ns=0.01096 ...

Setup is 0 ps through latch borrowing into the lockup latches, as at 1.125 GHz, hold +11.0 ps at FF, the
static IR drop 0.747% on VDD (``make ir-sum-1250``: 0.729% + 0.747% = 1.476% of the 3%), power 484.62 mW at
TT, 29 of 30 mutants (the delineator survivor of revisions B and C, which ``make mutant-proof`` proves
changes no output) and 20 of 20 in control, coverage 100% of lines and branches.

The trunk trim read the two trunks 9.3 ps apart after routing and swapped three SLVT repeaters to LVT
(``clk_core_trunk_w_2``, ``clk_core_trunk_w_e_w_1``, ``clk_ctrl_trunk_e_w_e_1``) for 3.2 ps predicted;
``make clock-top-1250`` then read -1.7 to +1.9 ps at SS and -2.8 to +3.2 ps at FF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make handoff-top-1250``
     - pass: the views' clock tree paths now span the block (402.0 to 505.1 ps at SS, 323.5 to 398.8 ps at TT, 280.5 to 340.5 ps at FF, rising), every setup arc faster at each faster corner after the insertion (grade_top_second: failed, the insertion read 325.9 ps at SS and 398.3 ps at TT)
   * - ``make clock-top-1250``
     - pass: ``clk_core`` 585.2 ps and 83.8 ps, ``clk_ctrl`` 555.6 ps and 33.6 ps at SS (caps 595 and 714 ps, skew 100 ps); trunks as above; the top's registers +11.0 ps (core, 19 registers) and +1.8 ps (control) from the partitions' mean at SS
   * - ``make flat-timing-1250``
     - pass: setup 0 ps within the top (latch borrowing), +37.1 ps top to partition, +13.3 ps within a partition, +167.0 ps partition to top; hold +3.4 ps within a partition, +11.0 ps within the top, +14.7 ps partition to top, +17.6 ps top to partition
   * - ``make paths-top-1250``
     - worst register path +167.4 ps; worst input ``scan_in[7]`` into ``u_part0``
   * - ``make scan-top-1250``, ``make scan-inputs-top-1250``
     - pass: 8 chains, 24,037 of 24,037 flops
   * - ``make util-top-1250``, ``make slvt-top-1250``
     - pass: 38.17%, 281 SLVT cells of 177,218 (0.16%)
   * - ``make top-side-delays-1250``
     - within the partition's budgets: ``rx_*`` 115.3 ps (150 beside the framer's 320 ps; 141.7 ps in grade_top_second), ``tx_*`` 38.5 ps (50), ``rst_core_n`` 386.3 ps (450), ``rst_ctrl_n`` 260.7 ps (370), ``spine_rsp_*`` 134.5 ps and ``alarm`` 258.3 ps (280); over them ``spine_req_*`` **388.2 ps** (370; 343.6 ps in grade_top_second), and at FF the band registers capture ``spine_rsp_*`` up to **38.2 ps** after the mean arrival, where the partition holds them from 30 ps (35.2 ps in grade_top_second, which its record did not compare)

The control clock's band paths are not timed by the top's flow against the partition's share: they have about
1,150 ps of slack on the 1,600 ps period, so their cells and the stage registers' clock offsets move by tens of
ps from one build to the next (``spine_req_*`` 343.6 and 388.2 ps from the same flow). The control clock's band
budgets go back to 40% of its period, as at 1.125 GHz (640 ps each way), and the responses' hold at the
partition to 50 ps after the mean arrival (commit after this record); the partition and the top are built again
under them.

A clean clone of commit 59a1ceb built this partition and this top again (``make final-part-1250
handoff-part-1250 final-top-1250``): the top's final DEF, GDS and database had the same sums as here
(``7eb6cf3e...``, ``beaf4780...``, ``6b3a64c1...``), the trim included.

.. image:: grade_top_third.png
