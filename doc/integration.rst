Integration notes
=================

``osudm_top`` is placed in the chip as one hard block between the framer, which abuts its south edge, and the cross-connect, which abuts its north edge. The host reaches it over AXI4-Lite from the west. Inside, eight identical partitions stand in one row, partition 0 at the west end, and partition *k* serves line port *k*. The outline is about 800 x 190 um (target). The block routes up to M7, and its supply pins are its M7 straps.

The ports, registers and their behaviour are given in the interface specification. The architecture, floorplan and budgets are given in the plan. These notes give what the chip must provide at the boundary and what it receives.

Clock
-----

``clk_core`` is the only clock port. It runs at 1.125 GHz (888.8 ps) in functional operation and must come from the same root as the clocks of the framer, the cross-connect and the AXI4-Lite master, because every interface of the block is synchronous. The pin is at the southwest corner, beside the line SerDes. The insertion delay from the pin to the registers has a target of 550 ps for both clocks, with the specification's caps of 595 ps for ``clk_core`` and 714 ps for ``clk_ctrl``. The neighbours balance their trees to the insertion that the block's Liberty gives.

``clk_ctrl`` (562.5 MHz) is made inside the block by a clock gate on ``clk_core`` and is not a port. In scan shift ``clk_core`` carries the 100 MHz shift clock and ``test_mode`` holds the gate open.

Control phase
-------------

The AXI4-Lite ports are sampled and driven on the ``clk_ctrl`` rising edges, which are every second ``clk_core`` rising edge. ``ctrl_phase`` is a registered ``clk_core`` output that is high in each core cycle ending on a ``clk_ctrl`` rising edge. The AXI4-Lite master runs on ``clk_core`` and uses ``ctrl_phase`` as the enable of its control-rate registers, or of a clock gate, so that it samples and drives on the same edges as the block.

The master must follow ``ctrl_phase`` in every cycle rather than take the phase once. A reset of both domains moves the divider to a fixed phase, which can differ from the one before. A reset of one domain alone leaves the phase as it was.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Pin
     - Minimum length
     - Rules
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles
     - Asserted low. It may be asserted and released at any time, since the block synchronizes both edges. ``clk_core`` must run while it is asserted.
   * - ``rst_ctrl_n``
     - 16 ``clk_ctrl`` cycles (32 ``clk_core`` cycles)
     - As above. ``clk_core`` must run, so that ``clk_ctrl`` runs.

The synchronizers have no asynchronous clear, so a reset asserted while ``clk_core`` is stopped takes effect only when the clock starts. At power-up both resets are asserted together for at least 32 ``clk_core`` cycles with the clock running. The divider's phase is set by the first joint reset that begins after a cycle with either reset released. Until then ``clk_ctrl`` runs in either phase, and ``ctrl_phase`` shows which.

After ``rst_core_n`` is released each partition clears its tables for 256 cycles and ignores the framer's words until the clear ends (the plan, section Resets, gives the count of cycles for each partition). The host sees the end in ``STATUS`` bit 2. What each reset does to a transfer in flight is given in the interface specification (section Resets).

Port timing
-----------

Port delays count from the block's mean clock arrival at its registers, so the budgets below do not include the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``rx_*`` (framer)
     - ``clk_core``
     - 355 ps
     -
     - south
   * - ``tx_*`` (cross-connect)
     - ``clk_core``
     -
     - 445 ps
     - north
   * - ``axi_*`` (AXI4-Lite)
     - ``clk_ctrl``
     - 800 ps
     - 800 ps
     - west
   * - ``irq``
     - ``clk_ctrl``
     -
     - 800 ps
     - west

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with 5 fF. A neighbour that drives more weakly or loads more heavily must buffer at the boundary.

Framer link
-----------

Slice *k* of each ``rx_*`` port belongs to partition *k*, and its pins lie on the south edge under that partition in bit-plane order (bit *b* of all 24 byte lanes side by side). The link is valid-only with no back pressure, and the block takes one word per cycle on each partition without limit. The framer tags each word with its row, column and frame start. A word whose tags break the rules of the interface specification (section Tag check) is counted and raises alarm 1, and is still compacted by its tags.

Cross-connect link
------------------

Slice *k* of each ``tx_*`` port belongs to partition *k*, and its pins lie on the north edge above that partition in bit-plane order. The link is valid-only with no back pressure, so the cross-connect must accept one word per cycle from each partition. Each OSU frame of an enabled connection arrives as eight words with its connection ID and error flags on every word. The words of one frame can be separated by idle cycles when the framer's stream has idle cycles.

Host and interrupt
------------------

The AXI4-Lite slave has 32-bit data and an 18-bit byte address, and handles one transfer at a time. A write needs ``axi_awvalid`` and ``axi_wvalid`` high in the same control cycle. A transfer to partition *k* takes 2 x (*k* + 1) control cycles on the spine, plus the wait for its table and the handshake inside the partition.

``irq`` is active high, registered on ``clk_ctrl``, and stays high while any enabled bit of ``IRQ_STATUS`` is set. The host clears a bit by writing 1 to it, and a bit whose alarm is still high is set again at once.

Scan
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]`` on the west edge. They shift at 100 MHz with ``scan_en`` and ``test_mode`` high. Chain *k* runs east through chain *k* of partitions 0 to 7 and then back west through the top's own segment *k*. Each segment ends in a lockup latch, and a chain may invert the data, since the kit's scan flops have an inverting output. ``test_mode`` opens the control clock gate and bypasses the reset synchronizers, so every flop is on ``clk_core``. In functional operation ``scan_en`` and ``test_mode`` are held low. The tester reads ``scan_out`` only while shifting, so the functional constraints check its hold time but not its setup time.

Abutment
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Neighbour and pins
   * - south
     - the framer, abutted. ``rx_*`` of each partition under it. ``clk_core`` at the southwest corner.
   * - north
     - the cross-connect, abutted. ``tx_*`` of each partition above it.
   * - west
     - ``axi_*``, ``irq``, ``ctrl_phase``, ``rst_core_n``, ``rst_ctrl_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - east
     - no pins

The block's 3% static IR drop per rail is measured from its M7 supply pins, so the chip grid above them is budgeted apart.

Hand-off views
--------------

``make handoff`` writes the views of each revision and level into ``build/handoff/<revision>/<level>/``, where the revision is ``A``, ``B`` or ``C`` (see `Revisions`_) and the level is ``osudm_part`` or ``osudm_top``. Chip integration uses ``osudm_top``. The partition's views serve hierarchical timing of the top, and the partition's netlist completes the top's.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Content
   * - GDS
     - ``<level>.gds``
     - the routed layout, partitions included at the top
   * - LEF
     - ``<level>.lef``
     - abstract with outline, pins and obstructions
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - port timing at each corner with the clock tree propagated
   * - netlist
     - ``<level>.v``
     - the final Verilog netlist
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics extracted from the routed layout at each corner (the kit has one set of RC rules, so the three are equal)
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of each mode, the partition's with the budgets at its pins that the routed top leaves it (plan, section Port budgets), against which any later change inside the partition must be judged

The top's netlist instantiates ``osudm_part`` eight times, and the partition's netlist completes it. Each Liberty view is written in a session of its own with only that corner's libraries, from the functional constraints without their driving cells. Its timing groups are then put in a fixed order, because the writer lists a pin's arcs of the two clocks in either order from run to run, so that two builds of one layout give equal views. The ``max_clock_tree_path`` and ``min_clock_tree_path`` of a top's ``clk_core`` give its insertion from the latest to the earliest register, a partition's own tree included, without the driving cell and the timing derates, as the arcs are made. OpenSTA's ``write_timing_model`` writes there the network delay to the sink of latest or earliest latency without the partition's tree, which at SS put the maximum (328.4 ps on revision A) below the minimum (403.1 ps). The views of releases 1.0 to 1.1.1 carry those values; from release 1.2 ``scripts/clock_tree_paths.py`` writes the measured range over them (``make handoff-top``), and a partition's views, which hold no partition, are only checked against the model's values and stay as written. The control clock's registers count there as sign-off and ``make clock-top`` time them, with ``clk_ctrl`` generated at the divider's gate; the view's arcs time them with ``clk_core`` through the gate, which puts them up to 24 ps later at SS (``scan_lockup_7``: 403.1 against 378.8 ps on revision A's top). ``clk_core`` is the only clock of the top's views. The AXI4-Lite, ``irq`` and band arcs of ``clk_ctrl`` registers are given from ``clk_core``, whose rising edges they share, so the chip's constraints must give those paths the two core cycles of the control clock, in the phase that ``ctrl_phase`` marks.

The memories are the kit's ``fakeram`` macros. The kit has no layout for them, so the GDS references them by name only, and their only timing view is typical, derated by 10% in sign-off. Timing through them, in the Liberty views too, is therefore an estimate until real SRAMs replace them.

Revisions
---------

The block has three revisions. Each is handed over with the full set of views above, in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Revision
     - Made from
     - Change
   * - A
     - the RTL and flow of this repository
     - the base design
   * - B
     - revision A's routed partition, by ECO 1
     - three consecutive header CRC failures in SYNC (eight in revision A) return the delineator to HUNT, and the hunt resumes at the byte after the failed header, as the interface specification's section "Revision B (ECO 1)" gives
   * - C
     - revision B's routed partition, by ECO 2
     - a sequence number that jumps to zero on a connection's first frame after its enable is set counts as a restart, not a sequence error, as the section "Revision C (ECO 2)" gives

Both ECOs change only ``osudm_part``. Its outline, pins, pin order and obstructions and the top's own cells, clock tree and routing are the same in all three revisions; the sign-off runs of each revision check this against the database that the ECO starts from (``[frozen]`` of the revision's configurations).

At the ports and registers:

- The ports, their timing budgets and the address map are the same. ``ID`` reads the same value in all three revisions, so software cannot tell them apart by a register; the chip must record which revision it carries.
- Revision B loses delineation after three failed headers, so on a degraded stream ``SYNC_LOSSES`` counts more losses, alarm 0 rises sooner, and ``STATUS`` reads HUNT sooner than in revision A. ``CRC_ERRORS`` counts each failed header as before. Revision C counts a restart on a connection's first frame after enabling in the connection's ``frames`` counter but not in ``seq_errors``, and sets neither ``seq_error`` nor ``tx_error`` for it. The interface specification's sections give every register that shows each change.
- The scan chains keep their ports and order. ECO 1 removes six flops from each partition (the third bit of the failure count and five bits of the reload step that the new logic no longer needs), so six chain positions of each partition are gone in revisions B and C; ECO 2 adds and removes no flop. Test patterns must be generated again for each revision, since the logic and, for B and C, the chain lengths differ.

Which views belong together: the top's views of a revision are made with the partition's views of the same revision. The top's GDS merges that revision's partition, its Liberty views time through that revision's partition, and its netlist is completed by ``build/handoff/<revision>/osudm_part/osudm_part.v``. Views of different revisions must not be mixed.

``make handoff-diff`` compares every view of revisions B and C with revision A's, file by file (``build/handoff/diff.rpt``), and ``make handoff-diff-bad`` shows it failing on a missing view. ``make handoff-arcs`` reports how far each Liberty arc and the area move against revision A's view (``build/handoff/arcs.rpt``). The comparison and the figures below are from the release run ``release_1_0`` (``runs/release_1_0.rst``); the first release run gave the same. What a swap of revisions means at the chip:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - Between revisions
     - What chip integration checks again
   * - LEF (both levels)
     - equal
     - nothing: floorplan, pin access and chip routing stay
   * - top netlist
     - equal
     - nothing for the top's own cells
   * - partition netlist
     - differs
     - the chip's equivalence and LVS with the new netlist; test patterns
   * - GDS (both levels)
     - differs inside the partitions only
     - the chip's DRC and LVS with the merged GDS
   * - partition Liberty
     - differs: ``rst_core_n``'s setup and hold arcs move by up to 24.3 ps at SS in revision B (24.4 ps in C, 6.5 ps at FF), since ECO 1 rebuilds registers that it resets, and other arcs by at most 0.5 ps
     - hierarchical timing of the top with the new views
   * - top Liberty
     - differs: arcs move by at most 0.42 ps, and the area falls by 50.5 um2 (B) or 17.3 um2 (C)
     - chip timing with the new views
   * - partition SPEF
     - differs by the ECO's cells and wires
     - nothing for the chip, which reads the top's views
   * - top SPEF
     - equal apart from its date line, since the top's own wiring is unchanged
     - nothing
   * - top SDC
     - equal
     - nothing
   * - partition SDC
     - the same budgets; the reference register that the constraints name for the clock's arrival may differ
     - nothing for the chip; a hierarchical flow that reads the partition's constraints reads the revision's copy

Power
-----

Until the sign-off run, the figures below are estimates for the chip's power plan. The macro figures are the specification's. The logic's power is measured by the workload run on the final netlists and is added here with that run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Per partition
     - Block
   * - two ``fakeram_256x64`` at 6 mW
     - 12 mW
     - 96 mW
   * - two ``fakeram7_256x32`` and two ``fakeram7_256x34`` at 3 mW
     - 12 mW
     - 96 mW
   * - macros
     - 24 mW
     - 192 mW

Speed grade 1.25 GHz
--------------------

The 1.25 GHz grade carries revision C's function at ``clk_core`` = 800 ps and ``clk_ctrl`` = 1,600 ps, high for 400 ps, in the outlines, pin positions, supply pins and layers of the 1.125 GHz block. Its views are made by ``make handoff-part-1250 handoff-top-1250`` into ``build/handoff/1250``, and its sign-off configurations are ``signoff/osudm_part_1250.toml`` and ``signoff/osudm_top_1250.toml``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Against 1.125 GHz
   * - ``rx_*`` (framer)
     - ``clk_core``
     - 320 ps
     -
     - 355 ps
   * - ``tx_*`` (cross-connect)
     - ``clk_core``
     -
     - 400 ps
     - 445 ps
   * - ``axi_*`` (AXI4-Lite)
     - ``clk_ctrl``
     - 720 ps
     - 720 ps
     - 800 ps
   * - ``irq``
     - ``clk_ctrl``
     -
     - 720 ps
     - 800 ps

What differs for the chip:

- The clock source must deliver 1.25 GHz at ``clk_core``, with the same insertion caps (595 ps and 714 ps) and skew (100 ps) inside the block. The scan clock stays at 100 MHz.
- The framer and the cross-connect must close at the grade with the budgets above, which keep the share of the cycle that they had at 1.125 GHz.
- The core reset still releases every partition on the same core edge after the pin, and the minimum reset lengths in cycles are unchanged, so they are 10% shorter in time (25.6 ns for 32 core or 16 control cycles). The last stage of each partition's reset pipeline stands inside the partition in this grade, which changes no port.
- The partition's views differ from the 1.125 GHz ones in every timing arc and in the netlist, so the grade's top views are made with the grade's partition views only, as the revisions are.
- The AXI4-Lite master divides its own core clock by two and follows ``ctrl_phase`` as at 1.125 GHz.
