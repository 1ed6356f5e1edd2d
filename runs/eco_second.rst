eco_second: ECO 1 and ECO 2 at rectification points, and a top that repeats
==============================================================================

Both ECOs were made again with the stage at rectification points (doc/eco.rst), on revision A's routed
partition as ``make signoff`` built it in release_1_0 (commit 3b745af; its DEF and GDS are those of
top_fourth_route), with the scripts of commit 38a7f19 (revision B was built before the last change of that commit, which only adds the ``mends:`` lines to the patch report) and 8 threads (``make eco2-part``, which runs
``make eco1-part`` first). The RTL patches, the interface sections, the bench and the ECO bench patches are
those of release 1.0: ``git diff release-1.0 -- rtl tb eco/eco1_rtl.patch eco/eco2_rtl.patch`` is empty.
Each revision's partition then passed the sign-off command, which wrote its record, and each top had its
record written from the figure checks (``--record --only``), see `Sign-off and records`_.

.. image:: eco_second_eco1.png
   :width: 300

ECO 1's 117 added cells (red) stand beside the delineator's registers, east of the partition's middle.

.. image:: eco_second_eco2.png
   :width: 300

ECO 2's 10 added cells (red) stand east of the middle, beside the east macro column.

Rectification points
--------------------

Each point is a net of the start database that takes a new driver; the registers behind it keep their gates.
The stage writes every point to ``5_3_eco_patch.rpt``; the registers named below are those in each net's
fan-out in revision A, traced on A's database.

ECO 1 (revision B), 27 points for 40 changed registers and 5 for the removed ones:

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Point
     - Net (driver in A)
     - New driver
     - What it is
   * - 2
     - ``_2337_`` (``OR3x1``), fan-out to 27 registers: ``candidate_*``, ``header_wait``, ``position``, ``state``
     - the new synthesis's ``_2241_`` (1 cell); mends 10 registers
     - the last-failure decision: three failures in a row, not eight
   * - 5
     - ``_0065_``, the output of the removed ``failures[2]``, fan-out to 35 registers
     - constant 1 (the flop's inverted output of a bit that is now always 0)
     - the failure count's top bit, gone with a limit of three
   * - 3
     - ``net1143`` (buffer), fan-out to ``candidate_address``, ``candidate_position``, ``header_wait``
     - the layout's own ``_2483_`` (no cell); mends 5 registers
     - the reload select, now taken with the new last-failure decision
   * - 1, 10
     - ``_2555_``, ``_0302_``: the next state of ``failures[1:0]``
     - the layout's ``_2554_`` and the synthesis's ``_0269_`` (1 cell)
     - the count clears after the third failure
   * - 13
     - ``_0310_``, into ``sync_loss``
     - the synthesis's ``_0299_`` (2 cells)
     - sync loss on the third failure
   * - 7 to 9, 11
     - ``_0034_`` to ``_0037_``, into ``reload_step[6:3]``
     - the synthesis's ``_0258_`` to ``_0260_`` (4 cells)
     - the reload step, 193 less the count in place of the old distance to position 0
   * - 4, 6, 12, 14, 19 to 21, 26
     - nets into single ``header_wait`` bits
     - layout nets, gates on the old driver and synthesis nets (about 30 cells)
     - the wait after a reload, from the new step
   * - 15 to 18, 22 to 25, 27
     - nets into single ``candidate_address`` and ``candidate_position`` bits
     - synthesis nets, one behind an ``OA21`` on the old driver (about 60 cells)
     - the reload address and position: the failed header's plus one, wrapping at 48 and 192
   * - 28 to 32
     - the outputs of the removed ``reload_step[0:2]`` and ``reload_step[7:8]``
     - constant 0
     - logic that still reads them, but whose value no output needs

The failure limit compare and the reload select are shared, as expected: points 2, 3 and 5 mend 16 of the 40
registers. The reload value is not: no net of revision A carries the failed header's position or address
plus one, so each of the 14 address and position bits takes its own point, and with them the header wait's
bits. Those points hold about 90 of the 103 cells. A hand patch that builds the two incrementers once would
be smaller.

ECO 2 (revision C), 3 points for 6 changed registers:

.. list-table::
   :header-rows: 1
   :widths: 8 28 40 24

   * - Point
     - Net
     - New driver
     - What it is
   * - 1
     - ``_391_``, into ``write_data_q[33]`` of both state macros
     - constant 1
     - the spare bit, now set on every write-back
   * - 2
     - ``_379_``, into ``decision_error[1:0]``
     - the synthesis's ``_360_`` (8 cells)
     - gap and repeat, now void on a restart (a sequence number of zero while the spare bit is clear)
   * - 3
     - ``_229_``, into ``write_data_q[32]`` of both state macros
     - ``AO21`` of the old driver with the synthesis's ``_209_`` and the layout's ``state_data[32]``
     - the stored error flag, now without gap and repeat on a restart

Four of ECO 2's six changes show only in the proof (a restart needs a 16-bit sequence number of zero). The
stage drew its patterns again with buses leaning sparse or dense, and added one pattern for each of the four
from Yosys's SAT solver; the points above were then proved before they were taken. With uniform patterns and
only those four patterns, no point was proved for any of them and all four were rebuilt whole (101 cells, a
trial on the same databases).

The patches
-----------

.. list-table::
   :header-rows: 1

   * -
     - ECO 1, release 1.0
     - ECO 1, now
     - ECO 2, release 1.0
     - ECO 2, now
   * - cells added by the patch, by the repair round
     - 224, 17
     - 103, 14 (``HB4xp67`` hold cells)
     - 101, none
     - 10, none (no repair needed)
   * - cells moved, removed
     - 0, 265
     - 0, 112
     - 0, 52
     - 0, 2
   * - size check (at most 300)
     - 241, pass
     - 117, pass
     - 101, pass
     - 10, pass
   * - nets routed again (patch stage, repair round)
     - 412, 37
     - 219, 28
     - 202, none
     - 34, none
   * - router violations after the route
     - 0
     - 0
     - 0
     - 0

Revision C against revision A (``make eco-size``, now held to 300): 127 cells added, 0 moved and 114 removed, pass (342 added, 0 moved and
317 removed in release 1.0).

Timing
------

.. list-table::
   :header-rows: 1

   * -
     - Revision B, release 1.0
     - Revision B, now
     - Revision C, release 1.0
     - Revision C, now
   * - ECO stage after the route: setup SS, hold FF
     - +37.8 ps, -4.1 ps
     - +41.8 ps, -5.0 ps
     - +37.7 ps, +2.7 ps
     - +42.7 ps, +2.7 ps
   * - ECO stage after the repair round
     - +37.7 ps, +2.7 ps
     - +41.8 ps, +2.7 ps
     - no repair
     - no repair
   * - position loop at SS, ECO stage (at least 89 ps)
     -
     - +136.5 ps
     -
     - +136.5 ps
   * - setup at SS, hold at FF, sign-off
     - +18.9 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
     - +18.8 ps, +7.3 ps
     - +19.2 ps, +7.3 ps
   * - position loop at SS, on sign-off's parasitics (``make paths-part``)
     - +263.2 ps
     - +136.5 ps (``header_wait[8]`` to ``header_wait[3]``)
     - +263.3 ps
     - +136.5 ps
   * - worst register path at SS (``make paths-part``)
     - +98.5 ps
     - +100.0 ps (in the realigner, as in revision A)
     - +48.5 ps (``data_bank`` to the ``spare`` write-back flop)
     - +99.9 ps (in the realigner)
   * - state macro read to the ``spare`` write-back flop ``u_state_ram1/write_data_q[32]`` (``make eco-paths``; 115.0 ps in A)
     -
     - +115.0 ps
     - +82.4 ps
     - +114.4 ps, no ECO cell on it
   * - ``data_bank`` to that flop (121.4 ps in A)
     -
     - +118.5 ps
     - +48.5 ps
     - +117.8 ps, no ECO cell on it
   * - worst path to that flop through a cell of ECO 2
     -
     -
     -
     - +268.1 ps, from ``data_bank`` through ``eco2_cell_4`` (``OA31x2``) and ``eco2_cell_19`` (``AO21x1``)
   * - power at TT, partition
     - 53.9 mW
     - 53.87 mW
     - 53.9 mW
     - 53.88 mW

The position loop lost 127 ps against release 1.0 and keeps 47.5 ps over its 89 ps. In release 1.0 the
whole next-state cone of ``header_wait`` was built new beside its registers; now the old cone stays, and the
wait after a reload reaches it through the points on single ``header_wait`` bits. The loop's worst path is
now ``header_wait[8]`` to ``header_wait[3]``. ECO 2's gates sit on side inputs of the compare into the
``spare`` write-back flop, so both paths that release 1.0 had made short are back within 4 ps of revision A's
figures, and the worst register path of revision C is revision A's again.

Sign-off and records
--------------------

Each partition ran the whole sign-off command with ``--record`` (``make eco1-signoff-part`` and
``make eco2-signoff-part``, 4 threads), which judged every check and wrote the figures into
``runs/signoff.csv``::

   SIGNOFF PASS osudm_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS osudm_part_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved each final netlist equal to its revision's synthesis, and ``frozen`` found the base kept
apart from the listed removals (112 cells, 6 of them flops, and 2 cells; ``make eco-except`` wrote the lists
from the patch reports and ``make eco-except-check`` finds them equal). ``make scan-part`` shifted through all
2,889 flops of each partition (chain 7 has 356, as in release 1.0).

The tops of A, B and C had their records written from the checks that give their figures
(``--record --only placement,routing,power,slack,exceptions,constrained,sdc``), on the top rebuilt without
mirroring and each revision's partition views; the bench figures and the synthesis count of a top do not
depend on the partition's layout. These runs judge those seven checks only:

.. list-table::
   :header-rows: 1

   * - Top
     - setup SS
     - hold FF
     - power TT
     - wire
     - cell area
   * - A (``osudm_top``)
     - 0 ps
     - +11.1 ps
     - 436.45 mW
     - 139,385 um
     - 1,132.44 um2
   * - B (``osudm_top_eco1``)
     - 0 ps
     - +11.1 ps
     - 436.42 mW
     - 139,385 um
     - 1,132.44 um2
   * - C (``osudm_top_eco2``)
     - 0 ps
     - +11.1 ps
     - 436.46 mW
     - 139,385 um
     - 1,132.44 um2

Each run's printed figures equal its rows in ``runs/signoff.csv``.

Layouts behind these figures
----------------------------

``make checksums`` on the layouts that the sign-off runs above judged wrote ``runs/eco_second_checksums.txt``
(sha256 of each final DEF, GDS with its dates read as zero, and database). The first 16 digits:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - revision A, partition (release_1_0's)
     - ``37e77a724432b58e``
     - ``4cd186b9d386dff0``
   * - revision A, top (without mirroring)
     - ``66538b5dae8aacea``
     - ``da17270137939a49``
   * - revision B, partition
     - ``7c80a1f350d3a596``
     - ``230f8b7eab4b18a8``
   * - revision B, top
     - ``66538b5dae8aacea``
     - ``39163d4e265f47d8``
   * - revision C, partition
     - ``65f8ac61c40f7a7b``
     - ``3c1f4c9717ffcc2a``
   * - revision C, top
     - ``66538b5dae8aacea``
     - ``69522a74f16374fd``

The tops of B and C have revision A's top database and DEF, since the ECO leaves the partition's abstract as
it was; only their GDS takes the revision's partition. Release 1.1's run can be compared with these
(``make checksums CHECKSUMS_REF=runs/eco_second_checksums.txt``).

A top that repeats
------------------

``make signoff`` from a clean checkout of 050a932, on another machine, built revision A's partition as in
release_1_0 but a top with other figures. A second run of the top's stages at 050a932 on this machine, from
release_1_0's partition database with its views built again, gave the same database as release_1_0 at every
stage up to detailed placement and a different one from the tree stage on. The tree stage's log differed in
one line: ``optimize_mirroring`` mirrored 6,165 cells in release_1_0 and 6,169 in this run, from the same
placement. The stage no longer runs it (b905a20). Three runs of the top since then gave the same layout (the
first two the same database at every stage):

.. list-table::
   :header-rows: 1

   * - Run
     - ``osudm_top`` DEF (sha256)
     - GDS, dates read as zero
     - database
   * - first, a checkout of 050a932 with the tree stage of b905a20
     - ``66538b5dae8aacea``
     - ``da17270137939a49``
     - ``8637beccddd231f2``
   * - second, the same in another checkout
     - ``66538b5dae8aacea``
     - ``da17270137939a49``
     - ``8637beccddd231f2``
   * - third, ``make signoff`` from a clean checkout of 74d69e4
     - ``66538b5dae8aacea``
     - ``da17270137939a49``
     - ``8637beccddd231f2``

Revision A's partition from that clean checkout had the DEF (``37e77a724432b58e``) and GDS
(``4cd186b9d386dff0``) of release_1_0, but its database differed in 643 bytes from the global route stage on, in data
that neither the DEF nor the GDS carries. The routing guides were the same; the pin access points that the
stage computes on 8 threads are the likely place, which was not traced further. ``make checksums`` therefore compares DEF and GDS between runs, and lists
each database's sum for the record. The top's figures from the new tree, which the top's record now holds:
hold at FF +11.1 ps (+10.5 ps before), wire length 139,385 um (138,459 um), cell area 1,132.44 um2, power
436.45 mW; setup stays 0 ps with borrowing into the lockup latches.

Not judged here
---------------

- The tops of the new revisions B and C were not run whole (DRC, LVS, clocks, levels and the rest), and the
  own checks that read them (scan shift at the top, clock reports, flat timing, IR sum) and the mutant runs
  did not run on them here. Run release_1_1 (``runs/release_1_1.rst``, commit c95d800) then judged them whole:
  SIGNOFF PASS with ``--release`` on all six configurations and every own check passed, on layouts with this
  run's checksums, byte for byte.
- A clean ``make signoff`` at 74d69e4 ran beside this work as a trial of the release run. It rebuilt revision A's
  partition (DEF and GDS as in release_1_0) and passed its sign-off with ``--release``, and built the top of
  the table above (the same DEF and GDS), whose sign-off with ``--release`` passed as well, against the top's
  record of release 1.0::

     SIGNOFF PASS osudm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS osudm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its clock report of that top (``make clock-top``, passed) at SS: ``clk_core`` 573.4 ps of insertion and
  75.1 ps of skew (574.5 and 76.1 ps in release_1_0), ``clk_ctrl`` 544.5 and 42.6 ps; the top's registers
  -5.8 ps (``clk_core``) and -2.0 ps (``clk_ctrl``) against the partitions'. The trunks at each partition's
  pins now differ by -9.3 to +6.2 ps at SS and -9.4 to +5.9 ps at FF, within the 10 ps of design review R10
  by 0.6 ps (-5.3 to +0.9 ps and -4.4 to +0.2 ps in release_1_0): the routing of the trunks moved with the
  placement that mirroring had changed. That margin is small, and the release run measures it again.
  Flat timing of revision A with that top (``make flat-timing``, passed): setup at SS 0 ps within the top
  (borrowing) and +32.6 ps from top to partition (+35.7 ps in release_1_0), hold at FF +7.3 ps within a
  partition and +23.7 ps from partition to top (+21.9 ps); the IR drop of both levels on VDD 1.304%
  (``make ir-sum``, as before).

  Its ECOs came from 74d69e4's stage, before the ``&fraig`` sweep (ECO 1 took 282 cells there, since one match was left undecided), and the ``[frozen]`` lists of 74d69e4 were release 1.0's, so its
  ECO sign-off and exception checks failed as they had to; the revision C partition's run was stopped. Its
  ECO steps are not a record of this job's patches.
