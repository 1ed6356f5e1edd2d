release_1_1: make signoff of revisions A, B and C at c95d800, release 1.1
=========================================================================

``make signoff`` rebuilt all three revisions from a clean checkout of commit c95d800 (8 threads for every layout
stage and ECO stage, 4 for each sign-off run, an empty ``HOME``, the checkout beside the project so that ``lock``
compared the locked limits) and passed every step: the sign-off command with ``--release`` on all six
configurations, each comparing its figures with its record in ``runs/signoff.csv``, and every own check of every
revision. It took 4 h 5 min on 15 cores, in three lanes side by side. Commit c95d800 is release 1.1.

Revisions B and C are made by the ECO stage at rectification points (doc/eco.rst, run eco_second). The RTL, the
ECO RTL patches, the interface sections and the benches are those of release 1.0:
``git diff release-1.0 -- rtl tb eco/eco1_rtl.patch eco/eco2_rtl.patch`` is empty at c95d800 (0 bytes).

Summary (``build/full_signoff/summary.txt``, step, status, seconds, the sign-off command's verdict):

::

   levels: part top eco, commit c95d800, 2026-12-26 13:34 UTC
   final-part             pass   2160 s
   handoff-part           pass    220 s
   signoff-part           pass   1405 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part              pass     67 s
   paths-part             pass     58 s
   scan-part              pass     23 s
   scan-inputs-part       pass     10 s
   clock-part             pass     72 s
   util-part              pass      1 s
   slvt-part              pass      2 s
   checks-bad             pass      5 s
   scan-inputs-bad        pass      7 s
   checksums-bad          pass      1 s
   part-image             pass      3 s
   final-top              pass   2366 s
   handoff-top            pass    162 s
   eco1-part              pass   2564 s
   eco-size-bad           pass      8 s
   eco-except-bad         pass      0 s
   eco1-views             pass    264 s
   eco1-top               pass    253 s
   eco2-part              pass   1296 s
   eco-size               pass      9 s
   eco-except-check       pass      0 s
   eco-images             pass     11 s
   eco2-views             pass    232 s
   eco2-top               pass    261 s
   signoff-part-eco1      pass   1378 s  SIGNOFF PASS osudm_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-part-eco2      pass   1476 s  SIGNOFF PASS osudm_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top            pass   5071 s  SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top              pass     71 s
   scan-top               pass    358 s
   scan-inputs-top        pass     14 s
   clock-top              pass    392 s
   flat-timing            pass    416 s
   util-top               pass      2 s
   slvt-top               pass      3 s
   ir-sum                 pass      1 s
   signoff-top-eco1       pass   5047 s  SIGNOFF PASS osudm_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-B            pass     30 s
   scan-top-B             pass    378 s
   paths-part-B           pass     75 s
   eco-paths-B            pass     35 s
   slvt-part-B            pass      3 s
   clock-part-B           pass     73 s
   clock-top-B            pass    348 s
   signoff-top-eco2       pass   4981 s  SIGNOFF PASS osudm_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing-B          pass    386 s
   ir-sum-B               pass      1 s
   scan-part-C            pass     25 s
   scan-top-C             pass    340 s
   paths-part-C           pass     55 s
   eco-paths-C            pass     32 s
   slvt-part-C            pass      2 s
   clock-part-C           pass     63 s
   clock-top-C            pass    354 s
   flat-timing-C          pass    365 s
   ir-sum-C               pass      1 s
   fourstate              pass     11 s
   fourstate-netlist      pass     17 s
   checksums              pass     46 s
   full sign-off: every step passed

The check count of each configuration includes ``record`` (19 to 23 figures, each within its tolerance of the
record) and ``lock``. ``frozen`` applies to the ECO partitions only (7 of 7 items; 112 and 2 listed removals).

Layouts
-------

``make checksums`` wrote the sha256 of the DEF, the GDS (header dates read as zero) and the database of every
final layout: revision A's partition and top, and the partitions and tops of B and C. The file
(``build/full_signoff/checksums.txt``) is equal, byte for byte, to ``runs/eco_second_checksums.txt``, and the
comparison ``python3 scripts/db_checksums.py ... --check runs/eco_second_checksums.txt`` on it gave
"0 of 12 DEF and GDS files differ: pass". So:

- Revision A's partition has the DEF and GDS of release_1_0 (and of top_fourth_route, commit ec485d7). This time
  its database was equal to eco_second's too; the trial run at 74d69e4 had built one that differed in 643 bytes
  that neither DEF nor GDS carries.
- Revision A's top is the layout of eco_second and of the trial run at 74d69e4: the third and fourth clean builds
  of it since ``optimize_mirroring`` left the tree stage, all with the same DEF, GDS and database.
- Revisions B and C are byte for byte the layouts of eco_second, whose figures, pictures and rectification points
  (``runs/eco_second.rst``) therefore describe the released patches.
- The tops of B and C are A's top (the same DEF and database) with the revision's partition views; their GDS
  differ from A's by the partition they merge.

Figures
-------

Revision A, partition (equal to release_1_0, since the layout is equal): setup +18.6 ps at SS, hold +7.3 ps at
FF, position loop +281.3 ps, tree 191.4 ps insertion and 26.4 ps skew at SS, control against core -1.4 ps at SS
and -5.5 ps at FF, slew 237.3 ps at SS and 221.4 ps at FF, 8 chains with 2,895 of 2,895 scan flops, starting
utilization 46.16%, SLVT 9 of 20,690 cells (0.04%), IR drop 0.631% on VDD, power 53.88 mW at TT, mutants 28 of 30
(one more proved equivalent) and 20 of 20 in control.

Revision A, top, against release_1_0 (the top's tree was rebuilt without ``optimize_mirroring``):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_1_0 (3b745af)
     - release_1_1
   * - hold at FF (sign-off)
     - +10.7 ps
     - +11.1 ps
   * - ``clk_core`` insertion and skew at SS
     - 574.5 ps, 76.1 ps
     - 573.4 ps, 75.1 ps
   * - ``clk_ctrl`` insertion and skew at SS
     - 549.5 ps, 42.6 ps
     - 544.5 ps, 42.6 ps
   * - trunks at each partition, ``clk_ctrl`` against ``clk_core`` (within 10 ps)
     - -5.3 to +0.9 ps at SS, -4.4 to +0.2 ps at FF
     - -9.3 to +6.2 ps at SS, -9.4 to +5.9 ps at FF
   * - top's own ``clk_core`` registers against the partitions' mean
     - -5.4 ps at SS, -6.6 ps at FF (``clk_ctrl``: -0.7, +0.6 ps)
     - -5.8 ps at SS, -6.8 ps at FF (``clk_ctrl``: -2.0, -0.5 ps)
   * - flat timing, setup top to partition; hold partition to top
     - +35.7 ps, +21.9 ps
     - +32.6 ps, +23.7 ps
   * - wire length, power at TT
     - 138,459 um, 436.45 mW
     - 139,385 um, 436.45 mW

Unchanged at the top: setup 0 ps at SS (latch borrowing into the lockup latches), flat setup within a partition
+100.3 ps and hold within a partition +7.3 ps, IR drop 0.672% (0.631% + 0.672% = 1.304% over both levels on VDD,
1.257% on VSS), 8 chains with 24,077 of 24,077 scan flops, SLVT 153 of 176,679 cells (0.09%), mutants 30 of 30 and
20 of 20 in control.

Revisions B and C:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision C
   * - cells added, moved, removed by the ECO (``make eco-size``, at most 300 each)
     - 117 (103 and 14 hold cells), 0, 112
     - 10, 0, 2 (against A: 127, 0, 114)
   * - partition setup at SS, hold at FF (sign-off)
     - +19.2 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
   * - position loop setup at SS (at least 89 ps)
     - +136.5 ps
     - +136.5 ps
   * - worst partition register path at SS (``make paths-part``)
     - 100.0 ps
     - 99.9 ps (in the realigner, as in A)
   * - state macro read and ``data_bank`` to the ``spare`` write-back flop (``make eco-paths``)
     - 115.0 ps, 118.5 ps
     - 114.4 ps, 117.8 ps; no ECO cell on either; worst path through ECO 2's cells 268.1 ps
       (``eco2_cell_4``, ``eco2_cell_19``)
   * - partition tree at SS, insertion and skew; control against core
     - 191.4 ps, 26.4 ps; -1.4 ps at SS, -5.4 ps at FF
     - 191.4 ps, 26.4 ps; -1.4 ps at SS, -5.4 ps at FF
   * - partition power at TT, wire length
     - 53.87 mW, 127,389 um
     - 53.88 mW, 127,458 um
   * - top setup at SS, hold at FF (sign-off)
     - 0 ps, +11.1 ps
     - 0 ps, +11.1 ps
   * - block ``clk_core`` insertion and skew at SS; trunks
     - 573.4 ps, 75.1 ps; as in A
     - 573.4 ps, 75.1 ps; as in A
   * - flat timing, setup: top to partition, within a partition
     - +33.1 ps, +100.1 ps
     - +32.4 ps, +100.0 ps
   * - flat timing, hold at FF: within a partition, partition to top
     - +7.3 ps, +23.7 ps
     - +7.3 ps, +23.7 ps
   * - IR drop over both levels, VDD
     - 1.304%
     - 1.304%
   * - scan shift, partition and block
     - 2,889 of 2,889, 24,029 of 24,029
     - 2,889 of 2,889, 24,029 of 24,029
   * - SLVT, partition
     - 9 cells, 0.04%
     - 9 of 20,703 cells, 0.04%
   * - mutants, partition and top (control 20 of 20 each)
     - 28 and 29 of 30
     - 29 and 29 of 30
   * - power at TT, top
     - 436.42 mW
     - 436.46 mW

The survivors are those of release_1_0: at the partition a stuck bit of the counter macro's write data (a long
counter's top bit) and, on A and B, the host port's spare-clear enable, which only the ``eco2`` run of revision C
reaches (design review E12); at the top of B and C bit 1 of the loaded failure count inverted, which
``make mutant-proof`` proves changes no output.

Open after this run
-------------------

- ECO 1 adds 103 cells and 14 hold cells against the requirements' estimate of about 50 gates: no net of
  revision A carries the failed header's position or address plus one, so each of those register bits takes a
  point of its own (runs/eco_second.rst). ECO 2's 10 cells are below its estimate of about 40.
- The top's trunks differ by up to 9.4 ps at a partition's clock pins (``u_part2``, FF), within design review
  R10's 10 ps by 0.6 ps; release_1_0's top had 5.3 ps.
- The SRAM timing rests on the macros' only view, which is typical; every figure that rests on it is an estimate.
