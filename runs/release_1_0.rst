release_1_0: make signoff of revisions A, B and C at 3b745af, release 1.0
=========================================================================

``make signoff`` rebuilt all three revisions from a clean checkout of commit 3b745af (8 threads for every layout
stage and ECO stage, 4 for each sign-off run, an empty ``HOME``, the checkout beside the project so that ``lock``
compared the locked limits) and passed every step: the sign-off command with ``--release`` on all six
configurations, each comparing its figures with its record in ``runs/signoff.csv``, and every own check of every
revision. It took 4 h 17 min on 15 cores, in three lanes side by side. Commit 3b745af is release 1.0.

Summary (``build/full_signoff/summary.txt``, step, status, seconds, the sign-off command's verdict):

::

   levels: part top eco, commit 3b745af, 2026-12-26 00:49 UTC
   final-part             pass   2257 s
   handoff-part           pass    233 s
   signoff-part           pass   1464 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part              pass     88 s
   paths-part             pass     89 s
   scan-part              pass     40 s
   scan-inputs-part       pass     15 s
   clock-part             pass     87 s
   util-part              pass      2 s
   slvt-part              pass      2 s
   checks-bad             pass      8 s
   scan-inputs-bad        pass     10 s
   eco1-part              pass   2033 s
   eco-size-bad           pass      7 s
   eco-except-bad         pass      0 s
   eco1-views             pass    267 s
   final-top              pass   2757 s
   handoff-top            pass    162 s
   eco1-top               pass    304 s
   eco2-part              pass   1265 s
   eco-size               pass     10 s
   eco-except-check       pass      1 s
   eco-images             pass     16 s
   eco2-views             pass    275 s
   eco2-top               pass    276 s
   signoff-part-eco1      pass   1519 s  SIGNOFF PASS osudm_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-part-eco2      pass   1657 s  SIGNOFF PASS osudm_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top            pass   5595 s  SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top              pass     72 s
   scan-top               pass    387 s
   scan-inputs-top        pass     10 s
   clock-top              pass    437 s
   flat-timing            pass    482 s
   util-top               pass      2 s
   slvt-top               pass      4 s
   ir-sum                 pass      1 s
   signoff-top-eco1       pass   5622 s  SIGNOFF PASS osudm_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-B            pass     44 s
   scan-top-B             pass    601 s
   paths-part-B           pass     87 s
   slvt-part-B            pass      2 s
   clock-part-B           pass     89 s
   signoff-top-eco2       pass   5645 s  SIGNOFF PASS osudm_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-C            pass     44 s
   clock-top-B            pass    542 s
   scan-top-C             pass    461 s
   paths-part-C           pass     65 s
   slvt-part-C            pass      2 s
   clock-part-C           pass     76 s
   flat-timing-B          pass    479 s
   ir-sum-B               pass      1 s
   clock-top-C            pass    417 s
   flat-timing-C          pass    350 s
   ir-sum-C               pass      1 s
   fourstate              pass      7 s
   fourstate-netlist      pass     21 s
   full sign-off: every step passed

The check count of each configuration includes ``record`` (19 to 23 figures, each within its tolerance of the record)
and ``lock``. ``frozen`` applies to the ECO partitions only (7 of 7 items; 265 and 52 listed removals).

Layouts
-------

- Revision A's partition (``6_1_final.odb``) is byte for byte that of top_fourth_route (commit ec485d7), as in
  release_first. Its Liberty views now differ from release_first's only by the fixed order of their timing groups.
- Revisions B and C (``build/eco_flow/B`` and ``C``, ``6_1_final.odb``) are byte for byte those of eco_first.
- Revision A's top is a new layout: its tree stage read the sorted partition views, so its clock tree differs from
  top_fourth_route's (release_first, "Faults and fixes"). Its floorplan and placement picture is the same as
  top_fourth_route's (``top_fourth_route.png``, equal file). The tops of B and C are A's top with the revision's
  partition views, as before.

Figures
-------

Revision A, partition (equal to top_fourth_route, since the layout is equal): setup +18.6 ps at SS, hold +7.3 ps
at FF, position loop +281.3 ps, tree 191.4 ps insertion and 26.4 ps skew at SS, control against core -1.4 ps at SS
and -5.5 ps at FF, slew 237.3 ps at SS and 221.4 ps at FF, 8 chains with 2,895 of 2,895 scan flops, starting
utilization 46.16%, SLVT 9 of 20,690 cells (0.04%), IR drop 0.631% on VDD, power 53.9 mW at TT, mutants 28 of 30
(one more proved equivalent and redrawn) and 20 of 20 in control.

Revision A, top, where it differs from top_fourth_route:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_fourth_route (ec485d7)
     - release_1_0
   * - hold at FF (sign-off)
     - +10.5 ps
     - +10.7 ps
   * - ``clk_core`` insertion and skew at SS
     - 574.1 ps, 75.2 ps
     - 574.5 ps, 76.1 ps
   * - ``clk_ctrl`` insertion and skew at SS
     - 549.4 ps, 42.1 ps
     - 549.5 ps, 42.6 ps
   * - trunks at each partition, ``clk_ctrl`` against ``clk_core``
     - -4.5 to -0.2 ps at SS, -3.8 to -0.7 ps at FF
     - -5.3 to +0.9 ps at SS, -4.4 to +0.2 ps at FF
   * - top's own ``clk_core`` registers against the partitions' mean
     - within 5.1 ps
     - -5.4 ps at SS, -6.6 ps at FF (``clk_ctrl``: -0.7, +0.6 ps)
   * - flat timing, setup top to partition; hold partition to top
     - +36.0 ps, +24.1 ps
     - +35.7 ps, +21.9 ps
   * - power at TT
     - 436.4 mW
     - 436.45 mW

Unchanged at the top: setup 0 ps at SS (latch borrowing into the lockup latches, as before), flat setup within a
partition +100.3 ps and hold within a partition +7.3 ps, IR drop 0.672% (0.631% + 0.672% = 1.304% over both levels
on VDD, 1.257% on VSS), 8 chains with 24,077 of 24,077 scan flops, SLVT 153 of 176,675 cells (0.09%), mutants 30 of
30 and 20 of 20 in control (one control mutant caught by a hung run, which the command counts as caught).

Revisions B and C:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision C
   * - cells added, moved, removed by the ECO (``make eco-size``)
     - 241, 0, 265
     - 101, 0, 52 (against A: 342, 0, 317)
   * - partition setup at SS, hold at FF (sign-off)
     - +18.9 ps, +7.3 ps
     - +18.8 ps, +7.3 ps
   * - position loop setup at SS (at least 89 ps)
     - +263.2 ps
     - +263.3 ps
   * - worst partition register path at SS (``make paths-part``)
     - 98.5 ps
     - 48.5 ps (``data_bank`` to ``u_state_ram1/write_data_q[32]``); state macro read to that flop 82.4 ps
   * - partition tree at SS
     - 191.8 ps, 26.8 ps
     - 191.8 ps, 26.8 ps
   * - partition power at TT
     - 53.9 mW
     - 53.9 mW
   * - top setup at SS, hold at FF (sign-off)
     - 0 ps, +10.7 ps
     - 0 ps, +10.7 ps
   * - block ``clk_core`` insertion and skew at SS
     - 574.9 ps, 76.5 ps
     - 574.9 ps, 76.5 ps
   * - flat timing, setup: top to partition, within a partition
     - +35.2 ps, +98.6 ps
     - +35.5 ps, +48.5 ps
   * - flat timing, hold at FF: within a partition, partition to top
     - +7.3 ps, +21.9 ps
     - +7.3 ps, +21.9 ps
   * - IR drop over both levels, VDD
     - 1.303%
     - 1.304%
   * - scan shift, partition and block
     - 2,889 of 2,889, 24,029 of 24,029
     - 2,889 of 2,889, 24,029 of 24,029
   * - SLVT, partition
     - 9 cells, 0.04%
     - 9 cells, 0.04%
   * - mutants, partition and top (control 20 of 20 each)
     - 28 and 29 of 30
     - 29 and 29 of 30
   * - power at TT, top
     - 436.4 mW
     - 436.5 mW

The partition survivors are those of eco_first: a stuck bit of the counter macro's write data (a long counter's top
bit) and, on B, the host port's spare-clear enable, which only the ``eco2`` run of revision C reaches (design review
E12). The top survivor of B and C is bit 1 of the loaded failure count inverted, proved to change no output by
``make mutant-proof``.

Views
-----

``make handoff-diff`` on this run's views gives the same result as release_first: the LEF of both levels, the
top's netlist, the top's SDC of both modes and the top's SPEF (apart from its date line) are equal in all three
revisions; the partition's GDS, netlist, Liberty, SPEF and SDC differ, and so do the top's GDS and Liberty.

::

   osudm_part/osudm_part.lef: B equal C equal
   osudm_part/osudm_part.v: B differs C differs
   osudm_part/osudm_part_SS.lib: B differs C differs
   osudm_part/osudm_part_func.sdc: B differs C differs
   osudm_top/osudm_top.gds: B differs C differs
   osudm_top/osudm_top.v: B equal C equal
   osudm_top/osudm_top_SS.lib: B differs C differs
   osudm_top/osudm_top_SS.spef: B equal C equal
   osudm_top/osudm_top_func.sdc: B equal C equal

``make handoff-arcs`` (added after this run and run on its views; it stops on a view that it cannot read, as a truncated copy of a view showed) gives the largest move of any Liberty arc
against revision A's view, at SS, TT and FF:

::

   osudm_part B: 24.34, 18.88, 6.48 ps, all rst_core_n against clk_core; other pins 0.46, 0.39, 0.30 ps; area -6.31 um2
   osudm_part C: 24.40, 18.93, 6.51 ps, all rst_core_n against clk_core; other pins 0.46, 0.39, 0.30 ps; area -2.16 um2
   osudm_top B:  0.41, 0.27, 0.19 ps (rx_data setup arcs); area -50.47 um2
   osudm_top C:  0.42, 0.27, 0.19 ps; area -17.31 um2

Open after this run
-------------------

- The reading of the 300-cell limit: per ECO, as the project checks it (241 and 101), or for both ECOs against
  revision A (342, which misses it). Reported by ``make eco-size``.
- The ECO patches are larger than the requirements' estimates (224 cells against about 50 gates, 101 against about
  40), because the ECO stage rebuilds each changed register's whole next-state cone from the new synthesis.
- The SRAM timing rests on the macros' only view, which is typical; every figure that rests on it is an estimate.
