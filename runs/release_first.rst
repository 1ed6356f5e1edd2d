release_first: make signoff of revisions A, B and C at 78c2980, not a release
==============================================================================

``make signoff`` rebuilt all three revisions from a clean checkout of commit 78c2980 (8 threads for every
layout stage, an empty ``HOME``, the checkout beside the project so that ``lock`` compared the locked limits).
It did not pass, for faults of the release flow and not of the design. The layouts came out as before:

- revision A's partition is byte for byte the one of top_fourth_route, and passed the sign-off command with
  ``--release``, which also compared its figures with the record of ec485d7;
- revisions B and C are byte for byte the layouts of eco_first (``6_1_final.odb``), with the same size reports
  (241 and 101 cells added, none moved; 342 added against revision A);
- every own check that could run passed (scan shift of every revision at both levels, slew and path lists,
  clock report, utilization, SLVT share, the checks on bad inputs, the ECO size and exception checks, four-state
  runs).

::

   signoff-part           pass   1577 s  SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-part-eco1      open      1 s  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff-top            FAIL   2992 s
   scan-top-B             pass    417 s
   eco-except-check       pass      0 s

The partition took 42 min to GDS, ECO 1 35 min and ECO 2 22 min, with the lanes side by side.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - The four sign-off runs of revisions B and C stopped at once with SIGNOFF ERROR.
     - The run gave them ``--release --record``. A release compares the figures with the record, so the record
       must come from a run of its own.
     - ``make signoff`` gives every configuration ``--release`` alone (commit 910ce79). The revisions' records
       were written by runs of their own on the eco_first layouts and committed.
   * - Revision A's top stopped in 18 checks: ``corner TT: there is no file build/handoff/osudm_part/osudm_part_TT.lib``.
     - When the views moved to a folder per revision, only the first path on the ``lib`` line of
       ``signoff/osudm_top.toml`` was changed.
     - All three paths changed (commit b211bb9). The top was judged again on this run's layout.
   * - Revision A's top differs from top_fourth_route's from the tree stage on (``4_1_cts.odb``), although its
       netlist, floorplan, placement and the partition's layout are equal.
     - ``write_timing_model`` lists the setup and hold arcs of ``rst_core_n``, which is timed against both clocks,
       with either clock first from one run to the next, and the top's tree stage reads that view.
     - ``scripts/sort_liberty_arcs.py`` puts the timing groups of each view in the order of their text (commit
       910ce79). The views of two runs on one layout are then equal, as a check on this run's and top_fourth_route's
       views showed.

Views
-----

``make handoff-diff`` on this run's views: the LEF of both levels, the top's netlist, the top's SDC of both modes
and the top's SPEF (apart from its date line) are equal in all three revisions. The partition's GDS, netlist,
Liberty, SPEF and SDC differ, and so do the top's GDS and Liberty. In the partition's views, ``rst_core_n``'s
setup and hold arcs move by up to 24.3 ps in revision B, and every other arc by at most 0.5 ps. In the top's
views no arc moves by more than 0.42 ps. The partition's SDC differs only in the reference register that it names
for the clock's arrival.

Scan of the whole block: 24,077 flops in revision A and 24,029 in revisions B and C (six fewer in chain 7 of each
partition, 2,963 flops in block chain 7).

Runs after the fixes
--------------------

Each configuration that this run could not judge was judged on the same layouts after the fixes, though not in one
run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Verdict
   * - ``osudm_top`` with ``--release``
     - this run's revision A top (``osudm_top.toml`` of b211bb9)
     - SIGNOFF PASS, 30 passed; setup 0 ps (latch borrowing), hold +11.0 ps, power 436.4 mW, IR 0.672%, figures
       within the record of ec485d7
   * - ``osudm_top_eco1`` and ``osudm_top_eco2`` with ``--record``
     - the eco_first partitions in revision A's top of top_fourth_route, whose final stage was run again
     - SIGNOFF PASS, 29 passed each; setup 0 ps, hold +10.5 ps, power 436.4 and 436.5 mW, IR 0.672%

The revisions' own checks on those tops passed: ``make flat-timing`` (setup 0 ps within the top, +35.6 ps top to
partition in B and +35.7 ps in C, +98.6 ps in B and +48.5 ps in C within a partition; hold +7.3 ps within a
partition and +24.1 ps partition to top in both), ``make clock-top`` (``clk_core`` insertion 574.5 ps and skew 75.6 ps at SS in both),
and ``make ir-sum`` (1.303% and 1.304% on VDD). The records of all four configurations of revisions B and C are in
``runs/signoff.csv``.

Left for the next run
---------------------

The release needs one ``make signoff`` from a clean checkout that passes at every level of every revision. The
results of the runs made after this one on its layouts are in the README.
