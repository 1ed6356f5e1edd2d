eco_third: ECO layouts that repeat across machines
==================================================

A clean build of release 1.1 (commit 2e3805e) on a second machine of the same kind passed every step, and revision
A's partition and top came out byte for byte as ``runs/eco_second_checksums.txt`` gives them. Revisions B and C did
not. The rectification points of ECO 1 were the same 27 and the cell counts the same (117, 10 and 127), but the points
were taken in another order, and point 14 took another layout net (``_2520_`` for ``_2367_``) as its second input. The
ECO route stage of B there gave setup +41.6 ps, hold -5.1 ps and the position loop +138.7 ps, against +41.8 ps,
-5.0 ps and +136.5 ps in eco_second. The two builds part at ``5_3_eco_patch``. Synthesis of B and its netlist database
were equal apart from the ``src`` attribute lines of ``1_synth.v``, which name the sources by a path relative to the
run folder.

Cause and fix
-------------

OpenDB objects reach Tcl as handles whose text holds the object's memory address, low byte first
(``_3855f1190e560000_p_odb__dbITerm``). The rectification kept the outputs that still differ as a list of such
handles, sorted with ``lsort -unique``. Offers of equal cost for each output are taken in the order of the fan-in
that this list gives, so the order of the points and the choice between equal layout nets followed the heap layout of
the process. The low bytes of an address repeated from run to run on this machine, which is why eco_second and
release_1_1 agreed, but they can move with whatever changes the allocations before the stage, such as another
machine's libraries, paths or environment. ``rect::by_name`` now sorts the outputs by instance and pin name wherever an order is taken,
in the search and in the list of outputs rebuilt whole (``flow/scripts/eco_rectify.tcl``, ``eco_patch.tcl``). The
leaves of the proofs were already keyed by name.

The SAT solver that gives a pattern for a change that only the proof shows had a time limit of 300 s. A time-out left
the pattern out and the stage went on, so a slower machine could take other points. A time-out now stops the stage.
No call came near the limit in these runs.

Check
-----

Both ECOs were built twice at once with 8 threads, from revision A's routed partition of release 1.1 (its sums in
``runs/layout_checksums.txt``), in two checkouts: ``/work/det1``, with ``build`` a link into ``/var/cache``, and
``/work/eco_determinism_check_on_a_much_longer_checkout_path``, with ``build`` a plain folder and 20,000 more bytes of
environment. Every output of revision B was the same in both, byte for byte (the synthesis netlist with its ``src``
lines left out, as ``make checksums`` reads it): ``1_2_netlist.odb``, the patch, route and repair databases and
reports, both SPEF files apart from their date, ``scan_chains.txt`` and the final DEF, GDS and database. Revision C's
patch database and report were also the same, after which the second build was stopped. The build in ``/work/det1``
then made revision C's layout and both tops.

The points are now taken in a third order, so B and C have new layouts. The cell counts are those of eco_second.

.. image:: eco_third_eco1.png
   :width: 300

ECO 1's 117 added cells (red), beside the delineator's registers as before.

.. image:: eco_third_eco2.png
   :width: 300

ECO 2's 10 added cells (red).

.. list-table::
   :header-rows: 1

   * -
     - ECO 1, eco_second
     - ECO 1, now
     - ECO 2, eco_second
     - ECO 2, now
   * - points
     - 27 and 5 constants
     - 27 and 5 constants
     - 3
     - 3, the same as before
   * - cells added by the patch, by the repair round
     - 103, 14
     - 103, 14 (``HB4xp67`` hold cells)
     - 10, none
     - 10, none
   * - cells moved, removed
     - 0, 112
     - 0, 112
     - 0, 2
     - 0, 2
   * - nets routed again (patch stage, repair round)
     - 219, 28
     - 219, 28
     - 34, none
     - 34, none
   * - ECO route stage: setup SS, hold FF
     - +41.8 ps, -5.0 ps
     - +41.5 ps, -4.7 ps
     - +42.7 ps, +2.7 ps
     - +42.1 ps, +2.3 ps
   * - after the repair round: setup SS, hold FF
     - +41.8 ps, +2.7 ps
     - +41.5 ps, +2.4 ps
     - no repair
     - no repair
   * - position loop at SS, ECO stage (at least 89 ps)
     - +136.5 ps
     - +131.8 ps
     - +136.5 ps
     - +131.8 ps

``make eco-size``: ECO 1 117 cells added or moved, ECO 2 10, revision C against revision A 127, each within 300.
The removed cells are those of eco_second, so the ``[frozen]`` lists stand (``make eco-except-check`` equal for both).

Sign-off and records
--------------------

Each partition was judged by the sign-off command with every check but the bench group, and wrote its record
(``--record``). The bench, coverage and gate-level checks then ran with the counter wrap run of this release, from
another checkout of the same layouts, and wrote the bench figures. The tops' records were renewed from the figure checks
as in eco_second (``placement,routing,power,slack,exceptions,constrained,sdc``). Every run passed all the checks it
ran.

.. list-table::
   :header-rows: 1

   * -
     - Revision B, eco_second
     - Revision B, now
     - Revision C, eco_second
     - Revision C, now
   * - partition: setup SS, hold FF
     - +19.2 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
     - +19.3 ps, +7.3 ps
   * - partition power at TT, wire length
     - 53.871 mW, 127,389 um
     - 53.871 mW, 127,398 um
     - 53.876 mW, 127,458 um
     - 53.876 mW, 127,467 um
   * - partition checks run, passed
     - 29 of 29
     - 23 of 23, then bench, coverage and gatesim
     - 29 of 29
     - 23 of 23, then bench, coverage and gatesim
   * - top: setup, hold, power at TT
     - 0 ps, +11.1 ps, 436.42 mW
     - 0 ps, +11.1 ps, 436.42 mW
     - 0 ps, +11.1 ps, 436.46 mW
     - 0 ps, +11.1 ps, 436.46 mW

The bench figures of every configuration are those of release 1.1 (``bench_cycles`` 12,487 from the workload run), so
the counter wrap run moved no recorded figure.

Checksums
---------

``runs/layout_checksums.txt`` holds the sums of this build, written by ``make checksums``: the final DEF, GDS and
database of every level and revision, and every output of the ECO stages of B and C. Revision A's six sums are those of
``runs/eco_second_checksums.txt``. ``make signoff`` now compares its layouts with this file and fails where a final DEF
or GDS differs.

Not checked here
----------------

The build ran on one machine. Two checkouts with different paths and environments stand in for a second machine,
which is where the fault showed; the release run is a third build from a clean checkout. Revision C's route and repair
ran in one checkout only.
