Functional ECOs on the routed partition
=======================================

Each functional ECO of ``osudm_part`` is made on a routed partition database by a scripted stage, so that the base placement, the clock trees and almost all wiring stay as they are. ECO 1 (revision B) is made on revision A's routed partition, and ECO 2 (revision C) on revision B's result. The frozen RTL and flow are never edited: the RTL change is a patch in ``eco/``, and ``make eco-rtl-B`` or ``make eco-rtl-C`` applies it to a copy under ``build/eco/<rev>``.

Flow
----

The patched copy is synthesized by the base flow's own synthesis (``synth-part`` of ``flow.mk``) into ``build/eco_flow/<rev>/1_synth.v``. That netlist is the reference of the revision: it is ``files.synth`` of the revision's sign-off configuration, and the ECO stage takes the logic difference from it. The stages below then run in ``build/eco_flow/<rev>``, each redone only when its inputs change.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Stage
     - Script
     - Work
   * - ``1_2_netlist``
     - ``eco_netlist.tcl``
     - The synthesized netlist, linked flat into a database of its own.
   * - ``5_3_eco_patch``
     - ``eco_patch.tcl``, ``eco_match.tcl``, ``eco_rectify.tcl``
     - Changed registers found, rectification points chosen and proved, their new drivers built, dead logic and removed registers taken out, the outputs proved again, scan chains joined, new cells placed, touched nets routed globally.
   * - ``5_4_eco_route``
     - ``eco_route.tcl``
     - Detailed route of the touched nets, extraction, setup, hold and slew at both corners, and the position loop's setup slack.
   * - ``5_5_eco_repair``
     - ``eco_repair.tcl``
     - One repair round when the route stage's timing is not met, routed and extracted in the same way, else a copy.
   * - ``6_1_final``
     - ``final.tcl``
     - Fill, final database and GDS, as in the base flow.

No stage builds a clock tree or runs global placement again.

Finding the change
------------------

Registers of the layout and of the new netlist are matched by name, with the suffix that synthesis gives a register's cell type (``$_SDFFE_PN0P_``) left out. Every net of both databases is then given a value under the same 10,240 random patterns at the leaves, which are the register outputs (by register name), the input ports and the macro outputs. 8,192 patterns are uniform. In the other 2,048 the bits of one bus (a register's or a macro output's bits) lean together: in each pattern a bus is either sparse or dense (a bit is 1 with a probability of 1/16 or 15/16 in the first 1,024, 1/4 or 3/4 in the last), so that a change behind a wide compare (a 16-bit sequence number of zero, in ECO 2) shows in many patterns. Cells are evaluated from the Liberty functions, so buffers, sizes, delay cells and the scan multiplexers of the layout leave the values unchanged. Two nets of different value compute different functions of the leaves.

Equal values are only candidates. A difference that needs the 16-bit header check to pass shows in one pattern of 65,536, so it is seldom among the uniform patterns. Each claim of equality that the stage relies on is therefore proved: the two cones are written as one Verilog miter with the leaves as inputs, Yosys maps it to an and-inverter graph, and ABC (``&sat``, up to 2,000,000 conflicts for each output) proves each difference constant. An output that is not proved counts as a difference. Parity trees of different shape, such as the header check's syndrome in two syntheses, are beyond the solver, so a cone of exclusive-or, inverter and buffer cells down to the leaves is written as a sorted sum of its leaves, and two equal sums become one node.

A register that has no name in the RTL is numbered by synthesis (``u_realigner/_9309_``), and another synthesis can give it another number. The registers that are left unmatched on both sides are therefore paired where their data inputs have the same value, the netlist's register takes the layout's name, and the values are computed again, up to four times.

A register whose data input has a different value, or whose equality is not proved, has a changed next-state cone. Where only the proof shows the change, Yosys's SAT solver (``sat -set difference 1``) finds leaf values for which the two data inputs differ, the first patterns take those values (one pattern for each such register), and every value is computed again, so that the rectification below sees the change. In ECO 2 the change of ``decision_error[0]`` needs a sequence number of zero, an unset spare bit, an upper-half stored number and an enabled check at once, and no random pattern showed it. A register that is only in the layout is removed, and one that is only in the netlist is added. A register that the layout keeps but whose cone reads a removed register is counted as changed as well, because synthesis can leave a register in a cone that does not depend on it; the rectification below decides what its input needs. The macros' inputs and the output ports are proved unchanged, since they come from registers beside them, and the stage stops otherwise.

Rectification points
--------------------

The layout keeps every gate whose function of its own inputs still serves. A rectification point is a net of the routed start database that takes a new driver, so that every register input, macro input and output port downstream of it equals the new synthesis (``flow/scripts/eco_rectify.tcl``). Registers whose next state changes only through such a net keep their own gates.

The points are chosen one at a time. Every net in the fan-in of the register inputs that still differ is a candidate, and so is the output of a removed register. For each candidate the stage forces the net to 0 and then to 1 under the 10,240 patterns, evaluates its fan-out to the outputs, and finds the patterns where the net must be 1, those where it must be 0, and those where either serves. Outputs that agree now must stay so; an output that still differs is mended by the candidate if one of the two values puts it right in every pattern without breaking another. A driver for that need is then sought, in this order of cost:

1. a constant, where the need is all of one value;
2. a net of the layout, as it is or behind a new inverter, from the fan-in of the differing outputs but never from the candidate's own fan-out;
3. a net of the new synthesis, which the builder below puts into the layout at the cost of the gates that it has to copy;
4. one gate on the candidate's old driver: an ``AND2`` or ``OR2`` with one such net, or an ``AO21`` or ``OA21`` with two.

The offers are ranked by new cells for each output mended, ties going to the one that mends more. Patterns only propose, and a driver chosen on the patterns where the need is set may be wrong elsewhere, so the best offer is proved before it is taken: every output in its fan-out that is right now, and every output that it mends, is written with its counterpart in the new synthesis as one miter, the point's new driver in place, and ABC must prove each equal. An offer that fails is struck and the next is proved, up to eight a round. The point taken replaces the net's value, the nets in its fan-out are no longer offered to the builder, and the search runs again until every output agrees. Where no offer for a differing output is proved, or the proof still finds an output changed that no pattern shows, that register's next-state cone is rebuilt whole from the new synthesis, as the stage did before. A removed register whose output logic still reads, but whose value no output needs any more, gets a constant there.

Once the patch is built, every output in the fan-out of a point is proved equal to the new synthesis again on the built layout, and the stage stops on any output that is not proved. The sign-off command's ``equiv`` check proves the whole partition against the new synthesis as well.

Patching the layout
-------------------

A net of the new synthesis that a point takes is built backwards from its driver. A net of the netlist is taken from the layout where it can be, in this order:

1. a register output, port net or macro output by name;
2. a layout net of the same value, the one whose driver is nearest the load, with delay cells last;
3. a layout net of the inverse value, behind one new inverter;
4. a copy of the driving gate with its inputs mapped in the same way.

A value with fewer than 64 ones or zeros is matched only together with the set of leaves that the net depends on, since such a value says little about the function. Every match and every constant that the build uses is proved as above. A match that fails is struck out, and the nets are planned again until every match holds. Only then is the plan built into the layout. A layout net in the fan-out of a point carries a new function and is never matched.

Port nets themselves are never used, so that every port keeps its buffer. The netlist's own buffers are not copied, and the repair round buffers where slew asks for it. Constants share one tie cell each. New cells are named ``eco1_cell_<n>`` or ``eco2_cell_<n>``, and new nets ``eco1_net_<n>`` or ``eco2_net_<n>``.

All new drivers are built first. Then the loads of each point move to its new net, apart from scan inputs, scan enables and lockup latches, which stay on the old one. The old net is swept backwards: a cell none of whose outputs has a load is removed, up to the registers, macros, ports and clock nets. A removed register's cone is swept first, because it can read the register itself. The scan chain is joined across the register (its successor's scan input takes the register's scan input), and the register is deleted. An added register becomes a scan flop (``SDFH``, as in the scan swap) named as in the netlist, and its whole next-state cone is built from the new synthesis. It is clocked from the clock leaf net of the nearest register on its clock, takes that register's scan enable net, and is linked into the chain behind that register. The stage writes ``scan_chains.txt`` again from the stitched chains, and ``make scan-part`` shifts through every chain of the final netlist.

Placement
---------

Each new cell is put at the centre of the cells that it connects to, repeated until chains of new cells settle between their fixed ends. Clock, scan enable and nets of more than 12 pins are left out of the centre. Every other placed cell is then set ``LOCKED``, ``detailed_placement`` legalizes the new cells alone, and the cells are set back to ``PLACED``. No start cell moves. Fill is removed before the patch and placed again by the final stage.

Routing and timing
------------------

The patch runs between ``global_route -start_incremental`` and ``global_route -end_incremental``. Every net that gains or loses a pin loses its wires (``odb::dbWire_destroy``), and the global router gives it new guides. The route stage runs ``detailed_route`` with the settings of the base flow's route stage. On a routed block it can stop with DRT-1231 on a pin that the patch did not touch, where an old wire blocks the pin's access. The route stage then removes the wires of each net named in those messages and runs the router again, at most three times.

The route stage extracts the layout as the base flow does and reports setup, hold and slew at the slow and fast corners, together with the worst setup slack of the frame position loop (registers ``header_wait``, ``candidate_*`` and ``resync_*`` of ``u_delineator``) at the slow corner. That loop must keep 89 ps, which is 10% of the core period.

Where a figure is missed, the repair round reads the route stage's parasitics and runs ``repair_design``, ``repair_timing -setup`` where setup or the position loop is short, and hold repair with the kit's delay cells and a 2 ps margin. During slew and setup repair every start cell is marked ``dont_touch``, so that only the ECO's own cells are resized and no start cell grows into its neighbours. New and resized cells are legalized with the rest locked, their nets lose their wires, and the round routes and extracts as the route stage does.

Checks
------

``scripts/eco_size.py`` compares the final database of a revision with its start database by instance name and counts the cells added and moved (fill, decap and tap cells left out). Cells that are resized in place and cells removed are listed but not counted. The requirements allow at most 300 cells added or moved in a partition. ``make eco-size`` holds three figures to that: ECO 1 against revision A, ECO 2 against revision B, and revision C against revision A, the base placement that both steppings inherit. It also counts each revision's swap stage against its final layout and revision C's signed-off partition against revision A (see Signed-off partitions). ``make eco-size-bad`` shifts 301 start cells of revision B by one site in a copy, and the check must fail on it.

Each revision has its own sign-off configuration at both levels (``signoff/osudm_part_eco1.toml`` and the like). It includes the same locked limits as the base, with the same modes, macros, ports and allowances. The patched design files add the revision's directed ECO runs as one group each (``+test=eco1``, and for revision C also ``+test=eco2``, from ``eco/eco1_designs.patch`` and ``eco/eco2_designs.patch``), so the bench, gate-level, coverage and mutant checks run them, at a release too. The ``[frozen]`` table compares the final layout with the start database. Its exceptions are the cells that the ECO stage removed, by name: ``make eco-except`` writes them from the patch report (``5_3_eco_patch.rpt``) between the markers of the list, and ``make eco-except-check`` fails where the list and the report differ. ``make eco-except-bad`` leaves one removed cell out of a copy of the list, and the check must fail on it.

Release 1.0 rebuilt the whole next-state cone of every changed register (224 and 101 new cells, 342 for revision C against revision A, ``runs/eco_first.rst``). The patches at rectification points and their sizes are in ``runs/eco_second.rst``, and the layouts of release 1.1.1, made with the points taken in name order, in ``runs/eco_third.rst``.

Repeatability
-------------

The ECO stages are meant to give the same databases from the same inputs at their pinned thread count, on any machine and from any checkout folder. OpenDB objects appear in Tcl as handles whose text is a memory address, so any order taken from the handles follows the heap of the process, which changes with the machine's paths and environment. In release 1.1 the rectification sorted the outputs to be mended by their handles, and offers of equal cost were taken in that order: a build on a second machine took the same 27 points of ECO 1 in another order and one point from another layout net (``_2520_`` for ``_2367_``), and revision B's layout then differed from point 7 on, with the same cell counts. Outputs are now sorted by instance and pin name wherever an order is taken (``rect::by_name``). The SAT solver's time limit is the other input that could follow the machine: a time-out now stops the stage instead of leaving the pattern out.

``make checksums`` writes the sum of every final layout and of every output of the ECO stages (synthesis, netlist database, patch, route and repair databases, their reports and parasitics, the scan chains) into ``build/full_signoff/checksums.txt`` and compares it with ``runs/layout_checksums.txt``. A final DEF or GDS that differs fails the run, and the other outputs that differ are listed in stage order, so that the first stage at which two builds part can be read from the repository. A layout that is meant to change gets its new sums committed with the run that made it. A synthesis netlist is summed without its ``src`` attribute lines, which name the sources by a path relative to the run folder, and a SPEF file without its date.

Signed-off partitions
---------------------

The partition's budgets at its pins are derived from revision A's routed top (plan, section Port budgets), which was built after A's partition. Under them the core reset's fan-out misses setup at SS in the final layout of every revision, by 4.7 ps in A and by up to 11.5 ps in B and C. The stage ``6_2_budget_swap`` mends it on each revision's final database with the swaps in ``eco/budget_swaps.txt``. Each listed cell takes the same cell in another threshold flavour, whose footprint and pins are equal, so the placement and every wire stay as they are. The stage checks the placement and the supplies and writes the database, DEF and GDS. It swaps two cells, the first two buffers behind ``rst_core_n``, to SLVT. The swapped database is the revision's signed-off partition: its sign-off, views and own checks and the top's final stage read it. ECO 1 and ECO 2 start from the final databases of A and B, as before, so that they rebuild the same layouts.

The top
-------

The partition's outline, pins and blockages are frozen by the ECO, so the top keeps its routed database. ``make eco1-top`` writes the changed partition's views into ``build/handoff/B/osudm_part``, runs the top's final stage again on a copy of the top's routed database with those views (fill and the GDS merge), and writes the top's views into ``build/handoff/B/osudm_top``. ``signoff/osudm_top_eco1.toml`` judges that top, with the partition's views of the revision and the partition's own sign-off run of revision B for the ``levels`` check. Revision C is the same with ``eco2``.

Revision A's top is made the same way: its layout stages read the views of A's final layout (``build/handoff/layout``), and its final stage those of A's signed-off partition.

The final stage writes revision A's top database again byte for byte, and only the GDS takes the new partition. The top configurations therefore have no ``[frozen]`` table, since the sign-off command does not compare a layout with itself.

Records
-------

A release compares each configuration's figures with its row in ``runs/signoff.csv``, and refuses to write the record in the same run. After a change that moves a revision's figures, ``make eco1-signoff ECO_SIGNOFF_FLAGS=--record`` (and ``eco2``) writes the rows, which are committed before the release run. With ``--only`` the command renews only the figures of the checks named; the tops' rows in eco_second were renewed so, from ``placement,routing,power,slack,exceptions,constrained,sdc``, the checks that give every figure of a top's row that a new partition can move, while the partitions ran whole. Runs that write the file end at different times; each run's printed figures are compared with the committed rows.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Work
   * - ``make eco1-part``
     - Synthesis of revision B, the ECO stages on revision A's routed partition, the final stage and the size check.
   * - ``make eco2-part``
     - The same for revision C on revision B's result.
   * - ``make eco-size``
     - The size check of each ECO, and of both together against revision A.
   * - ``make eco-size-bad``
     - The size check on a copy with 301 shifted cells, which must fail.
   * - ``make eco-except``, ``make eco-except-check``, ``make eco-except-bad``
     - The ``[frozen]`` exceptions of both partition configurations written from the patch reports, compared with them, and compared on a copy with one cell left out, which must fail.
   * - ``make eco-images``
     - Each ECO's added cells in red on its final partition.
   * - ``make eco1-top``, ``make eco2-top``
     - The partition's views of the revision, the top's final stage and the top's views.
   * - ``make eco-paths``
     - The two setup paths into the state macro's spare write-back flop, with the ECO cells on each, on a revision's sign-off parasitics (``PART_BUILD``, ``PART_SIGNOFF`` and ``REPORTS`` as for ``make paths-part``).
   * - ``make eco1-signoff``, ``make eco2-signoff``
     - The sign-off command on the revision's partition and then its top (``ECO_SIGNOFF_FLAGS`` adds ``--record`` in a run that writes the record, ``--release`` in the release run).

``ECO1_START_ODB``, ``ECO2_START_ODB`` and ``ECO_THREADS`` select the start databases and the thread count.
