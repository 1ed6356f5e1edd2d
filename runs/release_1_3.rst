release_1_3: make signoff at 0b42ced, release 1.3
=================================================

One clean checkout of commit 0b42ced, with an empty ``HOME``, its build folder empty at the start and the checkout
beside the project so that ``lock`` compared the locked files, ran ``make signoff``: revisions A, B and C and the
1.25 GHz grade, each at both levels, in four lanes side by side on one machine of 15 cores. It began at 19:55 UTC on
2026-12-28 and ended at 22:07 UTC, 2 h 12 min and 92 steps. Every layout stage and ECO stage ran at 8 threads and
every sign-off run at 4, the thread counts of every earlier release. Every step passed: SIGNOFF PASS with
``--release`` on all eight configurations, each comparing its figures with its record in ``runs/signoff.csv``, every
own check of each revision and of the grade, ``make top-side-delays`` in the lanes of A, B and C and
``make top-side-delays-1250`` in the grade's, and the comparison of every final DEF and GDS with
``runs/layout_checksums.txt``. Commit 0b42ced is release 1.3.

Against release 1.2 (9f162ea) the release adds the partition budgets derived from revision A's routed top
(``constraints/derived_1125``: 480 ps on ``rx_*``, 490 ps on ``tx_*``, 400 ps on ``rst_core_n``, 40% of the control
clock's period on its band ports, and the responses' and alarms' hold from 30 ps after the mean arrival), under
which the partitions of A, B and C are signed off and handed over, and the stage ``6_2_budget_swap``, which swaps
the first two buffers behind ``rst_core_n`` to SLVT on each revision's final partition (``eco/budget_swaps.txt``).
The top's layout stages read the views of A's final partition, and each top's final stage merges its revision's
signed-off partition. The layouts of A's partition, of ECO 1 and ECO 2 and of the grade are those of release 1.2;
the signed-off partitions and the tops' GDS are those of run budgets_1125. The grade's inputs are unchanged.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict, with ``--release``
     - Setup at SS, hold at FF
     - Sign-off run
   * - ``osudm_part`` (A)
     - SIGNOFF PASS, 29 passed
     - +36.3 ps, +7.3 ps
     - 754 s
   * - ``osudm_top`` (A)
     - SIGNOFF PASS, 30 passed
     - 0 ps (latch borrowing), +11.1 ps
     - 2,621 s
   * - ``osudm_part_eco1`` (B)
     - SIGNOFF PASS, 30 passed
     - +31.5 ps, +7.3 ps
     - 822 s
   * - ``osudm_part_eco2`` (C)
     - SIGNOFF PASS, 30 passed
     - +32.1 ps, +7.3 ps
     - 896 s
   * - ``osudm_top_eco1`` (B)
     - SIGNOFF PASS, 30 passed
     - 0 ps (latch borrowing), +11.1 ps
     - 2,547 s
   * - ``osudm_top_eco2`` (C)
     - SIGNOFF PASS, 30 passed
     - 0 ps (latch borrowing), +11.1 ps
     - 2,405 s
   * - ``osudm_part_1250`` (grade)
     - SIGNOFF PASS, 29 passed
     - +7.5 ps, +7.3 ps
     - 768 s
   * - ``osudm_top_1250`` (grade)
     - SIGNOFF PASS, 30 passed
     - 0 ps (latch borrowing), +10.5 ps
     - 2,612 s

Each configuration's ``record`` check passed with every figure within its tolerance, and ``lock`` passed on each.
The partitions of A, B and C pass one check more than in run budgets_1125, which wrote their records with
``--record``. Power at TT: partitions 53.876 mW (A), 53.872 mW (B), 53.877 mW (C) and 59.87 mW (grade); tops
436.45, 436.42, 436.46 and 484.7 mW.

Summary of ``make signoff`` (``build/full_signoff/summary.txt``: step, status, seconds, the sign-off command's
verdict):

::

   levels: part top eco grade, commit 0b42ced, 2026-12-28 19:55 UTC
   final-part-1250        pass   1184 s  
   final-part             pass   1188 s  
   handoff-part-1250      pass    114 s  
   handoff-part           pass    115 s  
   signoff-part           pass    754 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-part-1250      pass    768 s  SIGNOFF PASS osudm_part_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part              pass     51 s  
   slew-part-1250         pass     58 s  
   paths-part             pass     63 s  
   paths-part-1250        pass     62 s  
   scan-part              pass     26 s  
   scan-inputs-part       pass      9 s  
   scan-part-1250         pass     25 s  
   scan-inputs-part-1250  pass     11 s  
   clock-part             pass     64 s  
   util-part              pass      2 s  
   slvt-part              pass      3 s  
   checks-bad             pass      5 s  
   scan-inputs-bad        pass      9 s  
   clock-part-1250        pass     67 s  
   checksums-bad          pass      0 s  
   util-part-1250         pass      5 s  
   slvt-part-1250         pass      4 s  
   fourstate-1250         pass      9 s  
   fourstate-netlist-1250 pass     13 s  
   grade-designs-bad      pass      0 s  
   paths-part-bad         pass     48 s  
   views-bad              pass      0 s  
   part-image             pass      9 s  
   final-top              pass   1382 s  
   eco1-part              pass   1464 s  
   eco-size-bad           pass      3 s  
   eco-except-bad         pass      0 s  
   handoff-top            pass     88 s  
   eco1-views             pass    151 s  
   eco1-top               pass    155 s  
   final-top-1250         pass   2086 s  
   eco2-part              pass    671 s  
   eco-size               pass      9 s  
   eco-except-check       pass      0 s  
   eco-images             pass      4 s  
   handoff-top-1250       pass     86 s  
   eco2-views             pass    134 s  
   eco2-top               pass    158 s  
   signoff-part-eco1      pass    822 s  SIGNOFF PASS osudm_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-part-eco2      pass    896 s  SIGNOFF PASS osudm_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top            pass   2621 s  SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top              pass     32 s  
   scan-top               pass    145 s  
   scan-inputs-top        pass      4 s  
   clock-top              pass    215 s  
   flat-timing            pass    242 s  
   util-top               pass      1 s  
   slvt-top               pass      2 s  
   ir-sum                 pass      0 s  
   signoff-top-1250       pass   2612 s  SIGNOFF PASS osudm_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top-1250         pass     33 s  
   top-side-delays        pass    148 s  
   top-side-delays-bad    pass      5 s  
   scan-top-1250          pass    202 s  
   scan-inputs-top-1250   pass      6 s  
   signoff-top-eco1       pass   2547 s  SIGNOFF PASS osudm_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-B            pass     15 s  
   clock-top-1250         pass    190 s  
   scan-top-B             pass    143 s  
   paths-part-B           pass     31 s  
   eco-paths-B            pass     16 s  
   slvt-part-B            pass      0 s  
   clock-part-B           pass     30 s  
   flat-timing-1250       pass    198 s  
   util-top-1250          pass      2 s  
   slvt-top-1250          pass      2 s  
   ir-sum-1250            pass      2 s  
   top-side-delays-1250   pass    122 s  
   clock-top-B            pass    183 s  
   signoff-top-eco2       pass   2405 s  SIGNOFF PASS osudm_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing-B          pass    190 s  
   ir-sum-B               pass      0 s  
   scan-part-C            pass     11 s  
   top-side-delays-B      pass    134 s  
   scan-top-C             pass    187 s  
   paths-part-C           pass     32 s  
   eco-paths-C            pass     16 s  
   slvt-part-C            pass      1 s  
   clock-part-C           pass     32 s  
   clock-top-C            pass    219 s  
   flat-timing-C          pass    209 s  
   ir-sum-C               pass      0 s  
   top-side-delays-C      pass    141 s  
   fourstate              pass      5 s  
   fourstate-netlist      pass     14 s  
   checksums              pass     35 s  

The tops' side of the partition budgets
---------------------------------------

``make top-side-delays`` measured the same top side on the tops of A, B and C (C's ``rst_core_n`` 0.1 ps later),
and ``make top-side-delays-1250`` the grade's against its own budgets (``constraints/grade_1250``). A top port's
own budget is added on the links. Excerpt of A's and of the grade's comparison:

::

   A (constraints/derived_1125/osudm_part/grade.tcl)
   SS  rx          top port         355.0 + 115.8 ps, at most  480.0 ps: within by 9.2 ps
   SS  tx          top port          445.0 + 40.7 ps, at most  490.0 ps: within by 4.3 ps
   SS  rst_core_n  top register             379.0 ps, at most  400.0 ps: within by 21.0 ps
   SS  rst_ctrl_n  top register             232.2 ps, at most  711.0 ps: within by 478.8 ps
   SS  spine_req   top register             316.7 ps, at most  711.0 ps: within by 394.3 ps
   SS  spine_rsp   top register             130.3 ps, at most  711.0 ps: within by 580.7 ps
   SS  alarm       top register             262.7 ps, at most  711.0 ps: within by 448.3 ps
   FF  spine_rsp   top register             -25.3 ps, at least  -30.0 ps: within by 4.7 ps
   FF  alarm       top register             -16.8 ps, at least  -30.0 ps: within by 13.2 ps
   TOP SIDE WITHIN THE PARTITION BUDGETS

   grade (constraints/grade_1250/osudm_part/grade.tcl)
   SS  rx          top port         320.0 + 115.0 ps, at most  470.0 ps: within by 35.0 ps
   SS  tx          top port          400.0 + 38.4 ps, at most  450.0 ps: within by 11.6 ps
   SS  rst_core_n  top register             362.6 ps, at most  450.0 ps: within by 87.4 ps
   SS  spine_req   top register             365.3 ps, at most  640.0 ps: within by 274.7 ps
   FF  spine_rsp   top register             -40.6 ps, at least  -50.0 ps: within by 9.4 ps
   FF  alarm       top register             -27.7 ps, at least  -50.0 ps: within by 22.3 ps
   TOP SIDE WITHIN THE PARTITION BUDGETS

Every other class of both comparisons is within its budget as well; the hold of every link, reset and request at
FF is positive (at least +11.0 ps). ``top-side-delays-bad`` failed, as it must, on a class that matches no pin and
on ``rx_*`` against a budget 150 ps short.

Flat timing of A's top with its eight signed-off partitions (``make flat-timing``) gave setup +32.6 ps from the
top into the partitions and +100.3 ps within them, and hold +7.3 ps within the partitions and +23.7 ps from them to
the top, as in run budgets_1125. The trunks at the partitions' clock pins were -9.4 to +6.2 ps at SS
(``make clock-top``, R10 within 10 ps), and the IR drop of both levels 1.304% on VDD and 1.257% on VSS
(``make ir-sum``, at most 3%).

Layouts
-------

``make checksums`` compared the sums of all four lanes with ``runs/layout_checksums.txt``:

::

   db_checksums: 13 of 35 databases and stage outputs differ (listed only)
   db_checksums: 0 of 22 DEF and GDS files differ from runs/layout_checksums.txt: pass

Every final DEF and GDS of all eight configurations, the signed-off partitions' included, is that of its reference
run, and so is every synthesis netlist, ECO stage netlist and SPEF that ``make checksums`` sums. The picture of A's
signed-off partition (``make part-image``) is byte for byte ``runs/part_signed_off.png``.

The databases listed as different are the partitions' OpenDB databases and every database derived from them: the
final and signed-off partitions of A, B and C, the grade's partition, and ECO 1's and ECO 2's patch, route and repair
stages. Each partition database of A, B and C was compared byte by byte with the build of run budgets_1125, whose
databases equal the committed sums: every one has the same size, and 8 bytes differ, all within one region of
1,478 bytes that holds the same bytes in both files in another order. The grade's partition database was not
compared byte by byte, since no build of it was at hand. This is the kind of difference that release
1.2 recorded (section Layouts of its record): a few records of the routed database stored in an order that is not
fixed, while every DEF, GDS, netlist and SPEF written from them is equal. Its cause has not been traced.
``make checksums`` lists databases without failing on them.

Not checked
-----------

The run was made on one machine; a build on a second machine has not been made, and whether this machine's hardware
differs from the earlier runs' is not known. The points that the README lists as open before this run stand.
