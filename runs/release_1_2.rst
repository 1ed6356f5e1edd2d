release_1_2: make signoff-abc and make signoff-1250 at 9f162ea, release 1.2
===========================================================================

Two clean checkouts of commit 9f162ea, side by side on one machine of 15 cores, each with an empty ``HOME``, its
build folder empty at the start and the checkout beside the project so that ``lock`` compared the locked files:

- ``make signoff-abc`` rebuilt revisions A, B and C at both levels (4 h 50 min, 61 steps);
- ``make signoff-1250`` rebuilt the 1.25 GHz grade at both levels (4 h 23 min, 26 steps).

Both ran every layout stage and ECO stage at 8 threads and every sign-off run at 4, the thread counts of every
earlier release, and both passed every step: SIGNOFF PASS with ``--release`` on all eight configurations, each
comparing its figures with its record in ``runs/signoff.csv``, every own check of each revision and of the grade,
and the comparison of every final DEF and GDS with ``runs/layout_checksums.txt``. The two lanes ran as two runs, as
the grade's requirements allow where one run would pass six hours on 15 cores (revisions A, B and C alone took
4 h 35 min in release_1_1_1). Side by side they shared the cores as one ``make signoff`` of all four lanes would, and
both had ended 4 h 50 min after they began. Commit 9f162ea is
release 1.2.

Against release 1.1.1 (dc1522d) the release adds the grade (its RTL patch ``grade/1250_rtl.patch``, its
constraints under ``constraints/grade_1250``, its flow settings ``flow/osudm_part_1250`` and
``flow/osudm_top_1250``, its configurations, and the trunk trim of its top) and the hand-off fix of the top's clock
tree paths. Revision A's inputs are unchanged, and A, B and C rebuilt the same final DEF and GDS (below).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, with ``--release``
     - Sign-off run
   * - ``osudm_part`` (A)
     - SIGNOFF PASS, 29 passed
     - 1,638 s
   * - ``osudm_top`` (A)
     - SIGNOFF PASS, 30 passed
     - 6,250 s
   * - ``osudm_part_eco1`` (B)
     - SIGNOFF PASS, 30 passed
     - 1,801 s
   * - ``osudm_part_eco2`` (C)
     - SIGNOFF PASS, 30 passed
     - 1,996 s
   * - ``osudm_top_eco1`` (B)
     - SIGNOFF PASS, 30 passed
     - 5,648 s
   * - ``osudm_top_eco2`` (C)
     - SIGNOFF PASS, 30 passed
     - 5,249 s
   * - ``osudm_part_1250`` (grade)
     - SIGNOFF PASS, 29 passed
     - 1,686 s
   * - ``osudm_top_1250`` (grade)
     - SIGNOFF PASS, 30 passed
     - 5,902 s

Each configuration's ``record`` check passed with every figure within its tolerance. The grade's configurations
pass one check more than in runs grade_sixth_route and grade_top_fourth, which wrote their records with
``--record``: there the record was written, here it was compared.

Summary of ``make signoff-abc`` (``build/full_signoff/summary.txt``, step, status, seconds, the sign-off command's
verdict):

::

   levels: part top eco, commit 9f162ea, 2026-12-27 22:17 UTC
   final-part             pass   2769 s  
   handoff-part           pass    246 s  
   signoff-part           pass   1638 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part              pass    125 s  
   paths-part             pass    107 s  
   scan-part              pass     44 s  
   scan-inputs-part       pass     20 s  
   clock-part             pass    122 s  
   util-part              pass      2 s  
   slvt-part              pass      3 s  
   checks-bad             pass     17 s  
   scan-inputs-bad        pass     22 s  
   checksums-bad          pass      2 s  
   paths-part-bad         pass    143 s  
   views-bad              pass      2 s  
   part-image             pass     31 s  
   final-top              pass   3141 s  
   handoff-top            pass    185 s  
   eco1-part              pass   3533 s  
   eco-size-bad           pass      4 s  
   eco-except-bad         pass      0 s  
   eco1-views             pass    272 s  
   eco1-top               pass    347 s  
   eco2-part              pass   1449 s  
   eco-size               pass     11 s  
   eco-except-check       pass      1 s  
   eco-images             pass     13 s  
   eco2-views             pass    317 s  
   eco2-top               pass    374 s  
   signoff-part-eco1      pass   1801 s  SIGNOFF PASS osudm_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-part-eco2      pass   1996 s  SIGNOFF PASS osudm_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top            pass   6250 s  SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top              pass     75 s  
   scan-top               pass    347 s  
   scan-inputs-top        pass     13 s  
   clock-top              pass    385 s  
   flat-timing            pass    413 s  
   util-top               pass      2 s  
   slvt-top               pass      3 s  
   ir-sum                 pass      1 s  
   signoff-top-eco1       pass   5648 s  SIGNOFF PASS osudm_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-B            pass     28 s  
   scan-top-B             pass    333 s  
   paths-part-B           pass     73 s  
   eco-paths-B            pass     37 s  
   slvt-part-B            pass      2 s  
   clock-part-B           pass     65 s  
   clock-top-B            pass    381 s  
   signoff-top-eco2       pass   5249 s  SIGNOFF PASS osudm_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing-B          pass    433 s  
   ir-sum-B               pass      1 s  
   scan-part-C            pass     22 s  
   scan-top-C             pass    350 s  
   paths-part-C           pass     59 s  
   eco-paths-C            pass     38 s  
   slvt-part-C            pass      2 s  
   clock-part-C           pass     70 s  
   clock-top-C            pass    399 s  
   flat-timing-C          pass    398 s  
   ir-sum-C               pass      1 s  
   fourstate              pass      8 s  
   fourstate-netlist      pass     17 s  
   checksums              pass     53 s  
   full sign-off: every step passed

Summary of ``make signoff-1250``:

::

   levels: grade, commit 9f162ea, 2026-12-27 22:17 UTC
   final-part-1250        pass   2848 s  
   handoff-part-1250      pass    265 s  
   signoff-part-1250      pass   1686 s  SIGNOFF PASS osudm_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part-1250         pass    129 s  
   paths-part-1250        pass    117 s  
   scan-part-1250         pass     58 s  
   scan-inputs-part-1250  pass     24 s  
   clock-part-1250        pass    139 s  
   util-part-1250         pass      8 s  
   slvt-part-1250         pass      8 s  
   fourstate-1250         pass     19 s  
   fourstate-netlist-1250 pass     48 s  
   grade-designs-bad      pass      3 s  
   final-top-1250         pass   5060 s  
   handoff-top-1250       pass    196 s  
   signoff-top-1250       pass   5902 s  SIGNOFF PASS osudm_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top-1250         pass     52 s  
   scan-top-1250          pass    332 s  
   scan-inputs-top-1250   pass     15 s  
   clock-top-1250         pass    418 s  
   flat-timing-1250       pass    402 s  
   util-top-1250          pass      3 s  
   slvt-top-1250          pass      3 s  
   ir-sum-1250            pass      2 s  
   top-side-delays-1250   pass    275 s  
   checksums              pass     18 s  
   full sign-off: every step passed

Layouts
-------

Each run's ``checksums`` step compared the sums of the levels that it built with ``runs/layout_checksums.txt``:
revision A, B and C's from run eco_third (the sums that release_1_1_1 matched), the grade's from runs
grade_sixth_route and grade_top_fourth.

::

   make signoff-abc:
   db_checksums: 9 of 30 databases and stage outputs differ (listed only)
   db_checksums: 0 of 12 DEF and GDS files differ from runs/layout_checksums.txt: pass

   make signoff-1250:
   db_checksums: 1 of 2 databases and stage outputs differ (listed only)
   db_checksums: 0 of 4 DEF and GDS files differ from runs/layout_checksums.txt: pass

Every final DEF and GDS of all eight configurations is that of its reference run: revisions A, B and C byte for byte
as in release 1.1.1, and the grade as in grade_sixth_route and grade_top_fourth. Every synthesis netlist, ECO stage
netlist and SPEF that ``make checksums`` sums is equal as well.

The outputs listed as different are the partitions' OpenDB databases, and every database derived from them:

::

   stage output differs: part_A_odb: 4ed4f7529989743b here, a33f0e304c564c34 in runs/layout_checksums.txt
   stage output differs: part_B_odb: 3b6ece947ec946a2 here, a4cb7a863057a48d in runs/layout_checksums.txt
   stage output differs: part_C_odb: d030276481c146cc here, 4260c16e9364d7b2 in runs/layout_checksums.txt
   stage output differs: eco_B/5_3_eco_patch.odb: 896f37dd379206ca here, eeb743e3035946e1 in runs/layout_checksums.txt
   stage output differs: eco_B/5_4_eco_route.odb: 4ce9a29473362eaf here, ae67acf21685cf79 in runs/layout_checksums.txt
   stage output differs: eco_B/5_5_eco_repair.odb: abb2d430ffa7b38d here, 40198b6404d30889 in runs/layout_checksums.txt
   stage output differs: eco_C/5_3_eco_patch.odb: d75e1f10b080afd2 here, e2799929c7b40f68 in runs/layout_checksums.txt
   stage output differs: eco_C/5_4_eco_route.odb: 3b7fa5224d7cae19 here, 95fbdec6ff4ad6af in runs/layout_checksums.txt
   stage output differs: eco_C/5_5_eco_repair.odb: 3b7fa5224d7cae19 here, 95fbdec6ff4ad6af in runs/layout_checksums.txt
   stage output differs: part_1250_odb: 4ff48e171719c380 here, 56a66b41b30746a6 in runs/layout_checksums.txt

Revision A's partition database of this run has the size of release_1_1_1's (43,842,708 bytes); 643 bytes differ, all
within one region of 3,526 bytes, which holds the same bytes in both files in another order. The grade's partition
database against grade_sixth_route's: the same size (44,052,315 bytes), 544 bytes differing within one region of
3,514 bytes, again the same bytes in another order. So the partition flow stores a few records of the routed
database in an order that is not fixed, while everything written from them (DEF, GDS, netlist, SPEF) is the same.
The tops' databases, which hold no partition's routing, are equal. Release_1_1_1, whose three lanes ran on fewer
busy cores, found every database equal. The cause has not been traced: the instance terminals' preferred access points are
stored in the same order in both databases (compared one by one by OpenDB), and the region holds no names. Threads of
a layout stage that finish in another order on busier cores would explain it, but that is not shown. ``make checksums`` lists databases without failing on them, as it
did before this run.

Figures
-------

Every final layout is that of its reference run, and every figure that the runs measured is that run's: revision A's,
B's and C's as in release_1_1_1 (A's partition setup +18.6 ps and hold +7.3 ps, B's +19.2 ps and +7.3 ps, C's
+19.3 ps and +7.3 ps; the tops 0 ps by latch borrowing and +11.1 ps; power 53.875, 53.872, 53.877 mW and 436.45,
436.42, 436.46 mW at TT; trunks -9.4 to +6.2 ps), and the grade's as in grade_sixth_route and grade_top_fourth:

.. list-table::
   :header-rows: 1

   * - Figure of the grade
     - release_1_2
   * - partition setup at SS, hold at FF (sign-off)
     - +7.5 ps, +7.3 ps
   * - position loop at SS (``make paths-part-1250``, at least 80 ps)
     - +213.7 ps
   * - top setup at SS, hold at FF (sign-off)
     - 0 ps (latch borrowing into the lockup latches), +10.5 ps
   * - ``clk_core`` insertion and skew at SS (``make clock-top-1250``)
     - 576.5 ps, 80.5 ps (limits 595 ps, 100 ps)
   * - ``clk_ctrl`` insertion and skew at SS
     - 556.1 ps, 33.3 ps (limits 714 ps, 100 ps)
   * - trunks at each partition's clock pins (R10, within 10 ps, aim 5 ps)
     - -2.1 to +2.9 ps at SS, -2.9 to +0.2 ps at FF
   * - top registers against the partitions' mean arrival (R7), SS
     - +4.0 ps (``clk_core``), +5.1 ps (``clk_ctrl``)
   * - IR drop of both levels, VDD (``make ir-sum-1250``)
     - 0.729% + 0.747% = 1.476%
   * - SLVT share, partition and block
     - 0.12% (25 of 20,986 cells), 0.16% (291 of 177,466)
   * - scan shift, partition and block
     - 2,890 and 24,037 of 24,037 flops
   * - throughput, latency (bench at 800 ps)
     - 23.872 bytes a cycle, 9 cycles
   * - mutants, partition and top
     - 30 of 30, 29 of 30 (survivor 2, the delineator's ``fail_failures[1]``, as in B and C); 20 of 20 in control
   * - power at TT, partition and top
     - 59.87 mW, 484.7 mW

Not checked
-----------

Both runs ran on the machine where every reference layout was built; a build on a second machine has not been made.
