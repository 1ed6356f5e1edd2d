budgets_1125: the partitions of A, B and C under budgets derived from revision A's routed top
=============================================================================================

The partition had been laid out, signed off and handed over with the plan's first budgets: 40 ps for the top's
buffer and wire at the links (``rx_*`` at 395 ps, ``tx_*`` at 485 ps), 40% of the period at every band port
(355.5 ps for ``rst_core_n``) and the responses' and alarms' hold at the mean arrival. Revision A's routed top takes
more than that (``make top-side-delays``): 115.8 ps on ``rx_*``, 40.7 ps on ``tx_*``, 378.9 ps on ``rst_core_n``,
and its band captures the responses up to 25.3 ps after the mean arrival at FF. The budgets are now those figures
with 5% added and rounded up to 10 ps (plan, section Port budgets): 480, 490 and 400 ps, and the hold from 30 ps
after the mean arrival, in ``constraints/derived_1125``. The partition's sign-off configurations of A, B and C,
its hand-off constraints and its reports read them. Revision A's layout stages keep ``constraints/osudm_part``.

The session began with an empty build folder on a freshly started machine. Every layout stage ran at 8 threads and
every sign-off run at 4.

Sign-off under the derived budgets
----------------------------------

The first run of ``osudm_part`` on A's final layout failed ``slack`` and ``record``:

::

   fail setup/func/SS: -0.025847 ns (at least 0), scan_in[0] to u_host_port_ctrl/request_address[3]$_DFFE_PP_/SI;
        2 of 6117 endpoints miss

The scan inputs share the reset's variable in the mode constraints, so raising the reset to 400 ps raised them too.
That path passes three hold buffers (HB4xp67, 323 ps) and crosses into ``clk_ctrl`` with 77 ps of uncertainty. It
was A's worst path before, at +18.6 ps. The scan inputs reach only SI pins, which the scan flops ignore while
``scan_en`` is low (``make scan-inputs-part``), so the derived constraints keep only their hold check in
functional mode, with a second setup cycle, as the grade's constraints do. A chain's link from the previous partition
leaves a lockup latch on the falling edge, later than any budget counted from the rising edge.

The second run missed one endpoint on the core reset:

::

   fail setup/func/SS: -0.00465 ns (at least 0), rst_core_n to u_host_port_core/sync_losses[12]$_SDFF_PN0_/D;
        1 of 6117 endpoints miss

   input external delay                  400.0   619.8
   rst_core_n (in)                        17.9   637.8
   input1/Y (BUFx3_ASAP7_75t_R)           63.7   701.4
   place1508/Y (BUFx3_ASAP7_75t_L)        73.1   774.5
   place1507/Y (BUFx6f_ASAP7_75t_L)       43.4   817.9
   split_301555/Y (BUFx4f_ASAP7_75t_L)    37.7   855.6
   u_host_port_core/_1476_/Y (OA21x2)     84.1   939.7   fanout 31, slew 155.5 ps
   u_host_port_core/_1548_/Y (AND3x1)     87.3  1027.0
   data required time                           1022.3

The next reset endpoints had +0.3 and +1.4 ps, so the whole fan-out sat at the budget. ``slack`` on B's and C's
final layouts (``signoff run --only parasitics,slack``) missed the same path by 11.5 ps (9 endpoints) and 10.9 ps
(11 endpoints). Every other class passed: ``rx_*`` at 480 ps kept +91.7 ps at SS, and the responses' hold from
30 ps after the mean arrival +14.3 ps at FF (A).

Repair
------

Every reset path runs through ``input1`` and ``place1508``. In an sta session on A's sign-off parasitics, both in
SLVT moved the worst reset path from -4.7 to +36.3 ps and left the worst hold, +7.3 ps, as it was. On the signed-off
partition's parasitics the reset's hold at FF keeps at least +37.4 ps. The SLVT cells have the footprint and pins of the cells they replace, so the stage
``6_2_budget_swap`` swaps the masters on each revision's final database (``eco/budget_swaps.txt``), checks the
placement and the supplies, and streams the GDS. The DEF differs from the final one in the two component lines only.
``make eco-size`` counts 0 cells added or moved and 2 resized in place for each revision, and 127 added for revision
C's signed-off partition against A. ECO 1 and ECO 2 start from the final databases of A and B as before.

The top's layout stages now read the views of A's final layout in ``build/handoff/layout``, whose files are equal to
the earlier views of A. The paths in the stage hashes changed, so every stage of A's top ran again and wrote the same
DEF and database. Its final stage, and those of B and C, merge the signed-off partitions.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Figures
   * - ``osudm_part`` (A), with ``--record``
     - SIGNOFF PASS, 28 passed
     - setup +36.3 ps, hold +7.3 ps, 53.876 mW
   * - ``osudm_part_eco1`` (B), with ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +31.5 ps, hold +7.3 ps, 53.872 mW
   * - ``osudm_part_eco2`` (C), with ``--record``
     - SIGNOFF PASS, 29 passed
     - setup +32.1 ps, hold +7.3 ps, 53.877 mW
   * - ``osudm_top`` (A)
     - SIGNOFF PASS, 30 passed
     - setup 0 ps (latch borrowing), hold +11.1 ps, 436.45 mW; ``record`` compared and passed
   * - ``osudm_top_eco1`` (B)
     - SIGNOFF PASS, 30 passed
     - setup 0 ps, hold +11.1 ps, 436.42 mW; ``record`` compared and passed
   * - ``osudm_top_eco2`` (C)
     - SIGNOFF PASS, 30 passed
     - setup 0 ps, hold +11.1 ps, 436.46 mW; ``record`` compared and passed

The partition runs wrote their records, since their setup figure moved by more than 2% of the period.

Own checks
----------

Revision A, on the signed-off partition and the top: ``paths-part`` (position loop +281.3 ps, at least 88.9),
``slew-part`` (237.3 ps at SS, limit 320), ``scan-part``, ``scan-inputs-part``, ``clock-part``, ``util-part``,
``slvt-part`` (11 SLVT cells of 20,690, 0.05%), ``paths-part-bad``, ``fourstate-netlist``, ``paths-top``,
``scan-top`` (8 chains), ``clock-top`` (``clk_core`` 573.4 ps and 75.1 ps at SS, trunks as in release_1_1_1),
``flat-timing`` (setup 0 ps within the top, +32.6 ps top to partition, +100.3 ps within a partition; hold +7.3 ps
within a partition, +23.7 ps partition to top), ``ir-sum`` (VDD 0.631% + 0.672% = 1.304%): all pass.

Revisions B and C: ``scan-part``, ``paths-part``, ``eco-paths``, ``slvt-part``, ``clock-part``, ``flat-timing``
(setup +33.1 ps top to partition, +100.0 ps within a partition; hold +7.3 ps within a partition, +23.7 ps
partition to top) and ``ir-sum`` (1.304%): all pass. ``make eco-size`` passes: ECO 1 117 cells, ECO 2 10, C against
A 127, each swap stage 0 added or moved and 2 resized in place.

Not run again: the tops' ``scan-top`` and ``clock-top`` of B and C, and ``scan-inputs-top``, ``util-top`` and
``slvt-top``, since the top's database and netlist are those of release 1.2.

Top side of the partition budgets
---------------------------------

``make top-side-delays`` with the budgets under which A was laid out (``BUDGET_PART_LIMITS=constraints/osudm_part/grade.tcl``)
fails, as it must:

::

    SS  rst_core_n  top register             379.0 ps, at most  355.5 ps: OVER by 23.5 ps
    SS  rx          top port         355.0 + 115.8 ps, at most  395.0 ps: OVER by 75.8 ps
    SS  tx          top port          445.0 + 40.7 ps, at most  485.0 ps: OVER by 0.7 ps
    FF  spine_rsp   top register             -25.3 ps, at least    0.0 ps: OVER by 25.3 ps
    FF  alarm       top register             -16.8 ps, at least    0.0 ps: OVER by 16.8 ps
  TOP SIDE OVER THE PARTITION BUDGETS in 5 of 14 comparisons

With the derived budgets it passes on the tops of A, B and C:

::

    SS  rst_core_n  top register             379.0 ps, at most  400.0 ps: within by 21.0 ps
    SS  rst_ctrl_n  top register             232.2 ps, at most  711.0 ps: within by 478.8 ps
    SS  spine_req   top register             316.7 ps, at most  711.0 ps: within by 394.3 ps
    SS  spine_rsp   top register             130.3 ps, at most  711.0 ps: within by 580.7 ps
    SS  alarm       top register             262.7 ps, at most  711.0 ps: within by 448.3 ps
    SS  rx          top port         355.0 + 115.8 ps, at most  480.0 ps: within by 9.2 ps
    SS  tx          top port          445.0 + 40.7 ps, at most  490.0 ps: within by 4.3 ps
    FF  rst_core_n  top register              62.0 ps, at least    0.0 ps: within by 62.0 ps
    FF  rst_ctrl_n  top register              36.3 ps, at least    0.0 ps: within by 36.3 ps
    FF  spine_req   top register              13.2 ps, at least    0.0 ps: within by 13.2 ps
    FF  spine_rsp   top register             -25.3 ps, at least  -30.0 ps: within by 4.7 ps
    FF  alarm       top register             -16.8 ps, at least  -30.0 ps: within by 13.2 ps
    FF  rx          top port                  12.3 ps, at least    0.0 ps: within by 12.3 ps
    FF  tx          top port                  15.6 ps, at least    0.0 ps: within by 15.6 ps
  TOP SIDE WITHIN THE PARTITION BUDGETS

C's ``rst_core_n`` reads 379.1 ps, and every other figure of B and C equals A's. ``make top-side-delays-bad`` fails
on a class that matches no pin and on an ``rx_*`` budget 150 ps short, as it must.

The scan classes are measured and not compared. From a lockup latch the link into the next partition's
``scan_in`` arrives 282.9 ps after the falling edge, and partition 7's ``scan_out`` is captured at FF by a top
register's SI pin 17.0 ps after the mean arrival, where the partition's functional constraints assume 0. Both end
only at SI pins, which the scan flops ignore in functional mode (``make scan-inputs-part``, ``make
scan-inputs-top``), and shift mode is timed at 10 ns by the top's sign-off and by flat timing.

Layouts
-------

``make checksums CHECKSUM_LEVELS="part top eco"`` found every final DEF, GDS and database of A, B and C and every ECO
stage output equal to ``runs/layout_checksums.txt`` as committed for release 1.2, the partitions' databases included.
The three tops' GDS differ, as they merge the signed-off partitions. Their sums and those of the signed-off
partitions are now in ``runs/layout_checksums.txt``. The picture of A's signed-off partition (``make part-image``)
is byte for byte ``runs/part_signed_off.png``.

Not run
-------

- ``make signoff`` from a clean checkout, with ``--release``: these layouts are not a release.
- The grade's lane. Its ``top-side-delays-1250`` now compares with its partition's budgets; the grade was not built.
