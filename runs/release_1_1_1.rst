release_1_1_1: make signoff of revisions A, B and C at dc1522d, release 1.1.1
============================================================================

``make signoff`` rebuilt all three revisions from a clean checkout of commit dc1522d (8 threads for every layout
stage and ECO stage, 4 for each sign-off run, an empty ``HOME``, the checkout beside the project so that ``lock``
compared the locked limits) and passed every step: the sign-off command with ``--release`` on all six
configurations, each comparing its figures with its record in ``runs/signoff.csv``, every own check of every
revision, and the comparison of every final layout with the committed checksums. It took 4 h 35 min (61 steps) on 15 cores, in
three lanes side by side. Commit dc1522d is release 1.1.1.

Against release 1.1 (c95d800) the release adds the ``counter_wrap`` run to the bench and names the bench's model of
``fakeram_256x64`` in the sign-off configurations, orders the ECO stage's rectification points by name (run
eco_third), and makes ``make checksums`` compare with ``runs/layout_checksums.txt``. Nothing of revision A changed:
``git diff c95d800 -- rtl constraints flow/osudm_part flow/osudm_top eco/eco1_rtl.patch eco/eco2_rtl.patch`` is empty,
``flow/scripts`` differs only in ``eco_match.tcl``, ``eco_patch.tcl`` and ``eco_rectify.tcl``, and the design files
differ only in their bench lists (``+test=counter_wrap``).

Summary (``build/full_signoff/summary.txt``, step, status, seconds, the sign-off command's verdict):

::

   levels: part top eco, commit dc1522d, 2026-12-27 00:41 UTC
   final-part             pass   2263 s
   handoff-part           pass    226 s
   signoff-part           pass   1414 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   slew-part              pass    105 s
   paths-part             pass     91 s
   scan-part              pass     37 s
   scan-inputs-part       pass     15 s
   clock-part             pass     91 s
   util-part              pass      3 s
   slvt-part              pass      1 s
   checks-bad             pass      9 s
   scan-inputs-bad        pass     14 s
   checksums-bad          pass      1 s
   part-image             pass     19 s
   final-top              pass   2598 s
   handoff-top            pass    173 s
   eco1-part              pass   2989 s
   eco-size-bad           pass      6 s
   eco-except-bad         pass      0 s
   eco1-views             pass    256 s
   eco1-top               pass    307 s
   eco2-part              pass   1380 s
   eco-size               pass     10 s
   eco-except-check       pass      1 s
   eco-images             pass     12 s
   eco2-views             pass    299 s
   eco2-top               pass    328 s
   signoff-part-eco1      pass   1578 s  SIGNOFF PASS osudm_part_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-part-eco2      pass   1591 s  SIGNOFF PASS osudm_part_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-top            pass   5696 s  SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   paths-top              pass     70 s
   scan-top               pass    332 s
   scan-inputs-top        pass     10 s
   clock-top              pass    445 s
   flat-timing            pass    448 s
   util-top               pass      3 s
   slvt-top               pass      4 s
   ir-sum                 pass      0 s
   signoff-top-eco1       pass   5600 s  SIGNOFF PASS osudm_top_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-B            pass     37 s
   scan-top-B             pass    507 s
   paths-part-B           pass     87 s
   eco-paths-B            pass     42 s
   slvt-part-B            pass      2 s
   clock-part-B           pass     85 s
   clock-top-B            pass    515 s
   signoff-top-eco2       pass   5807 s  SIGNOFF PASS osudm_top_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-part-C            pass     32 s
   flat-timing-B          pass    545 s
   ir-sum-B               pass      1 s
   scan-top-C             pass    355 s
   paths-part-C           pass     62 s
   eco-paths-C            pass     34 s
   slvt-part-C            pass      2 s
   clock-part-C           pass     78 s
   clock-top-C            pass    521 s
   flat-timing-C          pass    432 s
   ir-sum-C               pass      1 s
   fourstate              pass     12 s
   fourstate-netlist      pass     28 s
   checksums              pass     62 s
   full sign-off: every step passed

Layouts
-------

The ``checksums`` step compared the sums of this run with ``runs/layout_checksums.txt``, written from run eco_third:

::

   db_checksums: 0 of 30 databases and stage outputs differ (listed only)
   db_checksums: 0 of 12 DEF and GDS files differ from runs/layout_checksums.txt: pass

Every DEF and GDS is that of eco_third: revision A's partition and top as in release 1.1 (and A's partition as in
release 1.0), and the new layouts of B and C. The databases and every output of the ECO stages of B and C are equal as
well. This was the third checkout to build B and C, after the two of eco_third (one of them with a plain build folder,
a longer path and a larger environment).

Mutants
-------

The counter wrap run catches the counter bank's write data bit 28 stuck at 0 in every partition draw.

.. list-table::
   :header-rows: 1

   * - Configuration
     - release_1_1
     - release_1_1_1
     - Survivors now
   * - ``osudm_part`` (A)
     - 28 of 30
     - 29 of 30
     - 30 (state enable term), proved to change no output (``make mutant-proof-state-enable``)
   * - ``osudm_part_eco1`` (B)
     - 28 of 30
     - 29 of 30
     - 30, as in A
   * - ``osudm_part_eco2`` (C)
     - 29 of 30
     - 30 of 30
     - none
   * - ``osudm_top`` (A)
     - 30 of 30
     - 30 of 30
     - none
   * - ``osudm_top_eco1`` (B)
     - 29 of 30
     - 29 of 30
     - 2 (delineator ``fail_failures[1]``), proved to change no output (``make mutant-proof``)
   * - ``osudm_top_eco2`` (C)
     - 29 of 30
     - 29 of 30
     - 2, as in B

Control mutants were 20 of 20 in every draw, and coverage 100% of lines and branches at both levels of every
revision.

Figures
-------

Revision A's partition and top are byte for byte the layouts of release_1_1, and every figure of A that the run
measured is that run's: partition setup +18.6 ps at SS, hold +7.3 ps at FF, position loop +281.3 ps, IR drop
0.631%; top setup 0 ps (latch borrowing into the lockup latches), hold +11.1 ps, ``clk_core`` 573.4 ps insertion and
75.1 ps skew at SS, trunks -9.3 to +6.2 ps at SS and -9.4 to +5.9 ps at FF, IR drop 1.304% over both levels on VDD,
power 436.45 mW. Scan shift passed on 2,895 and 24,077 flops.

Revisions B and C (the layouts of eco_third):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Revision C
     - release_1_1 (B, C)
   * - partition setup at SS, hold at FF (sign-off)
     - +19.2 ps, +7.3 ps
     - +19.3 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
   * - position loop at SS (``make paths-part``, at least 89 ps)
     - +131.8 ps
     - +131.8 ps
     - +136.5 ps
   * - worst register path at SS (``make paths-part``)
     - +99.9 ps (realigner)
     - +99.9 ps (realigner)
     - +100.0 ps, +99.9 ps
   * - state macro read and ``data_bank`` to the ``spare`` write-back flop (``make eco-paths``)
     - +115.0 ps, +119.9 ps
     - +114.0 ps, +118.5 ps; +270.7 ps through ECO 2's cells
     - B: +115.0 ps, +118.5 ps; C: +114.4 ps, +117.8 ps, +268.1 ps
   * - top setup, hold (sign-off)
     - 0 ps, +11.1 ps
     - 0 ps, +11.1 ps
     - 0 ps, +11.1 ps
   * - ``clk_core`` insertion and skew at SS
     - 573.4 ps, 75.1 ps
     - 573.4 ps, 75.1 ps
     - 573.4 ps, 75.1 ps
   * - flat timing: setup top to partition, within a partition; hold within a partition, partition to top
     - +33.1 ps, +100.0 ps; +7.3 ps, +23.7 ps
     - +33.1 ps, +100.0 ps; +7.3 ps, +23.7 ps
     - B: +33.1 ps, +100.1 ps; +7.3 ps, +23.7 ps. C: +32.4 ps, +100.0 ps; +7.3 ps, +23.7 ps
   * - IR drop of both levels, VDD
     - 1.304%
     - 1.304%
     - 1.304%
   * - scan shift, partition and block
     - 2,889 and 24,029 flops
     - 2,889 and 24,029 flops
     - the same
   * - power at TT, partition and top
     - 53.87 mW, 436.42 mW
     - 53.88 mW, 436.46 mW
     - the same

The rest of B and C's figures moved by less than the rounding shown. The bench figures of all six configurations are
those of release 1.1, since ``bench_cycles`` comes from the workload run, and each run's ``record`` check passed with
every figure within its tolerance.

Not checked
-----------

The release ran on the machine where the layouts were built. The fix is meant for a second machine, which this run
cannot show. Three checkouts with different paths, build folders and environments stand in for it.
