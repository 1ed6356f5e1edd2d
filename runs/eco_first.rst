eco_first: ECO 1 and ECO 2 on the frozen base, both partitions signed off
==========================================================================

ECO 1 ran on revision A's routed partition as ``make signoff`` built it at commit ec485d7 (run
top_fourth_route), and ECO 2 on ECO 1's result, with the scripts of commit 78c2980 and 8 threads
(``make eco1-part``, ``make eco2-part``, ``ECO1_START_ODB`` set to that database). Both partitions then
passed the sign-off command::

   SIGNOFF PASS osudm_part_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS osudm_part_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves each final netlist equal to its revision's synthesis, and ``frozen`` finds the ports, pins,
outline, placement and clock tree of the start database kept, apart from the cells that the ECO removed. The
tops of both revisions passed ``--only logic,levels`` here; the release run judges them whole.

.. image:: eco_first_eco1.png
   :width: 300

ECO 1's 241 added cells (red) stand beside the delineator's registers, east of the partition's middle.

The patches
-----------

.. list-table::
   :header-rows: 1

   * -
     - ECO 1 (revision B)
     - ECO 2 (revision C)
   * - registers with a changed next state
     - 40 (failure count, reload step, candidate address and position, header wait, state, sync loss)
     - 6 (both ``write_data_q[32]`` and ``[33]`` of the state macros, ``decision_error[1:0]``), 4 of them shown only by the proof
   * - registers removed, added
     - 6 (``failures[2]``, ``reload_step[0:2]``, ``reload_step[7:8]``), 0
     - 0, 0
   * - matches proved, struck out
     - 112, 0
     - 85, 7 in four rounds
   * - cells added by the patch, by the repair round
     - 224, 17 (16 ``HB4xp67`` hold cells, one ``BUFx6f``; one ECO cell resized)
     - 101, none (no repair needed)
   * - cells moved, removed
     - 0, 265
     - 0, 52
   * - size check (at most 300)
     - 241, pass
     - 101, pass
   * - nets routed again (stage; sign-off's count of nets whose wires differ)
     - 412 and 37 in the repair; 844
     - 202; 265
   * - router violations after the route
     - 0
     - 0

Both against revision A: 342 cells added, 0 moved, 317 removed (``make eco-size``, reported only).

ECO 1's route stage left 28 pins over the 320 ps slew limit at SS, the worst ``eco1_cell_210/B`` at 429.4 ps,
because the patch copies no buffer from the netlist. Hold at FF read -4.1 ps with the flow's own margins (12 ps
more between the clocks and at the SRAM pins), on paths into the host port core, where 15 of the 16 hold cells went. The repair round buffered the slow
net and added the 16 hold cells; the slew and hold figures then met. ECO 2 needed no repair.

Timing
------

.. list-table::
   :header-rows: 1

   * -
     - Revision A
     - Revision B
     - Revision C
   * - setup at SS, sign-off
     - +18.6 ps
     - +18.9 ps
     - +18.8 ps
   * - hold at FF, sign-off
     - +7.3 ps
     - +7.3 ps
     - +7.3 ps
   * - position loop setup at SS (at least 89 ps)
     - +281.3 ps
     - +263.2 ps
     - +263.3 ps
   * - ECO stage's estimate after the route: setup SS, hold FF
     -
     - +37.8 ps, -4.1 ps; after repair +37.7 ps, +2.7 ps
     - +37.7 ps, +2.7 ps
   * - tree insertion and skew at SS
     - 191.4 ps, 26.4 ps
     - 191.8 ps, 26.8 ps
     - 191.8 ps, 26.8 ps
   * - power at TT
     - 53.9 mW
     - 53.9 mW
     - 53.9 mW
   * - static IR drop
     - 0.631%
     - 0.631%
     - 0.631%

ECO 2 lies on the paths into the ``spare`` write-back flop ``u_state_ram1/write_data_q[32]``. From the sequence
check's bank select register ``data_bank`` it has 48.5 ps at SS in revision C, now the worst register path of the
partition (revision A's was 100.2 ps, in the realigner). The state macro read to that flop has 82.4 ps, against
115.0 ps in revision A, and the read to ``decision_error[0]`` 95.6 ps against 143.7 ps (``make paths-part``).

The position loop's worst path is now ``header_wait[8]`` to ``candidate_address[5]``, since the reload adds one
to the failed header's address. ``make paths-part`` and ``make clock-part`` ran on each revision's sign-off
parasitics.

Scan
----

ECO 1's six removed flops were all on chain 7, which goes from 362 to 356 flops; the other chains keep their
lengths, and ``make scan-part`` shifts all 2,889 flops of revision B. ECO 2 changes no flop, and the shift passes on revision C too.

Not judged here
---------------

The tops' timing, DRC, power and flat timing with the new partitions, and the clock and IR sum of both levels,
are left to the release run. The count of cells added is about four times the estimate of the requirements
(about 50 gates for ECO 1 and 40 for ECO 2), because the stage rebuilds every changed register's cone from
the new synthesis (doc/eco.rst).
