Verification plan
=================

The block is verified at the top level by one self-checking testbench, ``osudm_tb`` in ``tb/osudm_tb.sv``, with its
stream sources, reference model and host transfer records in ``tb/osudm_bench_pkg.sv``. The bench drives all eight
partitions of ``osudm_top`` (instance ``dut``) and checks every output word, every register read and every handshake
against the rules of the interface specification. The partitions are tested where they stand, so the bench also gives
the partition's activity for power. A second, independent reference model in Python (``model/osudm_model.py``) follows
the same rules at transaction level and is checked by ``model/test_model.py`` against cases worked by hand from the
specification.

Running
-------

The bench is built with Verilator (``--binary --timing``) and run once for each run name below, with
``+test=NAME`` and the core clock period in ``+period_ns`` (0.8888 by default). A run ends with ``BENCH PASS`` as its
last line when no check failed. The first failed check prints ``BENCH FAIL`` with the reason and the cycle, and ends
the run through ``$fatal``, so the simulator exits with a non-zero status. The sign-off command builds and runs it
with::

    signoff run signoff/osudm_top.toml --only design,bench

The Python model's tests run with::

    python3 -m pytest model/test_model.py

The bench reads no data file and writes no file. It uses no DPI and overrides no parameter. It reaches inside the
design only at the counter SRAMs, for the counter_wrap run. The bench's model of ``fakeram_256x64``
(``tb/models/fakeram_256x64.v``), which the sign-off configurations give as that macro's model, writes the rows that
the run asks for through the bench package. It takes its partition and bank from its instance path (``u_part3`` and
``u_counter_ram1``), which holds both in the RTL, in the synthesis netlist and in the routed netlist. A watchdog ends
a run that passes 400,000 cycles or stops advancing.

Structure of the bench
----------------------

The bench works at the falling edge of ``clk_core``. In each cycle it first samples the outputs, then steps the
AXI4-Lite master, then drives the next input word of every partition and hands the same word to the model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - stream source
     - One per partition. Builds ODU words (``rx_row``, ``rx_col``, ``rx_sof`` and 24 bytes) with the 16 overhead
       columns of every row, filled with back-to-back OSU frames. Labels, sequence numbers, header errors, filler bytes
       and frame slips are set per frame. The valid pattern is every cycle, one cycle in eight (a low-rate ODUflex),
       about half the cycles (ODU4 rate), or off, with idle cycles after a header and idle bursts on request. Tag
       faults are a flipped ``rx_sof``, a column of 3,840 or more, a column from 3,825 to 3,839 (the word then
       reads as the start of the next row), a jump of the tags and a lost word.
   * - partition model
     - One per partition. Takes every input word and repeats the tag check, compaction, delineation and the lookup of
       the specification. It predicts each delivered frame with its payload, header cycle *h* and payload-completing
       cycle *p*, and matches the output words against it.
   * - table rows
     - The configuration, state and counter rows of every connection in use, held as a small set of possible values.
       A host request and a frame of the same connection are ordered by their cycles where their windows do not
       overlap. Where they overlap, every order is tried, and the outputs and read data that were seen must fit one of
       them.
   * - AXI4-Lite master
     - Runs on the control clock edges that ``ctrl_phase`` shows, with one transfer at a time, a write and a read
       offered together on request, and ``bready`` or ``rready`` held low for some cycles on request. While a valid is
       low, also in the cycles after its transfer has been accepted, the address, data and strobe lines that it
       qualifies carry noise, so a request that the design takes from the wrong cycle gives a wrong result.
   * - top model
     - ``ID``, ``IRQ_ENABLE``, the ``IRQ_STATUS`` set and clear rules, ``ALARM``, ``irq`` and the divider phase.

The specification fixes the behaviour at the pins but not the pipeline depth inside the block, so the bench allows a
bounded delay between an event in its model and the effect at a register or pin. Where the specification fixes a cycle,
the bench checks that cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Delay allowed
     - Cycles
     - Used for
   * - event to ``CRC_ERRORS``, ``DROPPED``, ``SYNC_LOSSES``
     - 24
     - which events a clear-on-read returns
   * - tag error to ``TAG_ERRORS``
     - 12
     - the same
   * - delineation change to ``STATUS``
     - 24
     - the state and frame position read
   * - alarm change to ``ALARM`` and ``IRQ_STATUS``
     - 48
     - alarm reads, ``IRQ_STATUS`` reads and ``irq``
   * - transfer acceptance to its effect in the partition
     - 48
     - a transfer cut by a control reset

The following are checked in every cycle or on every event.

* Every output word is compared with the predicted one: payload bytes, lanes 16 to 23 zero on the last word,
  ``tx_sop``, ``tx_eop``, ``tx_bytes``, ``tx_conn`` and ``tx_error``, in order, per partition, with no missing,
  extra, interleaved or unknown word. All ``tx_`` outputs are zero while ``tx_valid`` is low.
* The latency of every delivered frame, *t* - *h* less the cycles with ``rx_valid`` low between *h* and *p*, is at most
  13. A frame that has not left by then counts as dropped, so a late frame fails as such.
* No output changes at a falling edge of ``clk_core``, since every output is registered on a rising edge of the core
  clock or of ``clk_ctrl``.
* ``ctrl_phase`` alternates in every cycle after reset. The only exception allowed is one repeated level within 12
  cycles after both resets are asserted.
* AXI4-Lite: the write address and data are taken in the same cycle, one transfer is handled at a time, a read
  offered with a write is not taken before it, ``bresp``, ``rresp`` and ``rdata`` hold while the master stalls, no
  response comes without an outstanding transfer, and every response is OKAY or SLVERR with read data 0 on SLVERR.
  Every transfer gets a response within 3,000 cycles.
* No ready or valid while ``rst_ctrl_n`` is asserted, and no partition transfer is taken while ``rst_core_n`` is
  asserted. A partition transfer cut by a core reset ends with SLVERR, and a transfer cut by a control reset gets no
  response. A partition transfer does not respond before its table clear has ended.
* ``irq`` is high when an enabled ``IRQ_STATUS`` bit is certainly set, and low when none can be set.
* Every register read: ``ID``, ``IRQ_ENABLE`` exactly, ``IRQ_STATUS`` and ``ALARM`` from the alarm history,
  ``STATUS`` from the delineation history, the clear-on-read registers as a prefix of their pending events, table rows
  and held words from the table rows.

Runs
----

Every reset in the runs has exactly the minimum length of the specification unless the table gives a longer one. A
core reset is held for 32 core cycles. A control reset is held until 16 ``clk_ctrl`` rising edges, counted from
``ctrl_phase``, have sampled it low, and for at least 32 core cycles. Where both resets stretch one control period to
three core cycles, the control reset therefore lasts 33 core cycles. Each run starts with both resets asserted for these
lengths. The cycle counts are those of the RTL. The ten runs take about 7 s of simulation together in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 12 46 28 14

   * - Run
     - Content
     - Specification rules and review cases
     - Cycles
   * - workload
     - All eight partitions at full load, eight enabled connections each in both banks, sequence check on seven. After
       sync, a window of 6,000 cycles with light host reads gives ``FIGURE frame_bytes_per_cycle`` (192 times the
       frames delivered over the window, lowest partition) and ``FIGURE max_latency_cycles``. Counters and registers
       are read at the end. This run gives the activity for power.
     - Throughput, Latency, Output link, Lookup; R2, R3, R9
     - 12,500
   * - hunt
     - 24 core resets, each followed by an acquisition in every partition, so that each of the 192 frame positions is
       found after a reset. Then chains of frame slips, eight failed headers each, so that each of the 192 positions
       is found after a loss of sync. The worst hunt is given as ``FIGURE hunt_max_checks`` and
       ``FIGURE hunt_max_bytes`` and checked against 192 checks and 4,800 bytes.
     - Delineation; R1
     - 20,400
   * - latency
     - Two partitions at one word in eight, two at about half rate, four at full rate with up to two idle cycles after
       each header. The partitions start on different lanes and slip their frames from time to time. The run ends when
       header byte 7 has been seen in all 24 lanes, in all 24 with idle cycles after it and in 16 with an overhead word
       right after it.
     - Latency; R2, R3, R4
     - 10,500
   * - errors
     - Runs of 1 to 7 failed headers, then exactly 8, twice; unknown labels; disabled and unconfigured connections;
       sequence gaps and repeats with and without the sequence check; the distances 0, 1, 32,767, 32,768 and 65,535
       and the wrap from 0xFFFF to 0; state writes that clear ``seq_error``. Every partition has sequence errors on a
       checked connection, so that each ``COUNT_HIGH`` read after ``STATE`` returns a new held word. Partitions 4 to 7
       run at ODU4 rate. The registers and counters are read during and after the traffic.
     - Delineation, Lookup and sequence check, Tables, Address map
     - 14,400
   * - host
     - In every partition, row 118 and the eight rows that differ from it in one address bit, in both banks, get
       distinct configuration and state rows that are read back, one frame each (two for row 118) with the sequence
       number that its state row expects, and a counter snapshot. So every row address bit of every table is seen
       both ways by host accesses, lookups and write-backs. Counter snapshots of one connection swept over 36 offsets
       against its frames (one in four frames) in partition 0 and over 16 in each other partition, state writes over
       32 offsets, configuration rewrites of an enabled connection over 32 offsets and enables from 0 to 1 over 16
       offsets, each followed by the ``STATE`` and ``STATE_HIGH`` reads. Held word order, writes to read-only and
       clear-on-read words of every partition, strobes other than 0xF, unmapped addresses, unused address bits, a
       write and a read offered together, stalled responses, and ``IRQ_STATUS`` cleared while its alarm stays high.
     - Collisions, Tables, Address map, AXI4-Lite slave, Alarms and interrupts; R5, R12
     - 49,800
   * - reset_core
     - Garbage written to table rows of both banks, then a core reset of 64 cycles that cuts a partition transfer,
       takes a top transfer while asserted and holds back a partition transfer until it ends. Tag faults in the words
       just before and just after partition cycle 256. The garbage rows read back as 0, and frames of all 512 labels
       are dropped until connections are enabled again. Resets of the minimum length with a transfer offered during
       the reset and in the first cycle after it. At the end, a core reset asserted in functional mode and released
       in ``test_mode``, again with tag faults around the first word that each partition takes after its clear.
     - Resets, Tables, Tag check
     - 11,800
   * - reset_ctrl
     - A control reset of 32 control cycles that cuts a partition write and a transfer offered during it. Twelve
       resets of the minimum length cut counter snapshots and clear-on-read reads at offsets 0 to 11 core cycles after
       their acceptance, each followed by a read that settles the outcome. The datapath keeps delivering throughout.
     - Resets, Collisions
     - 4,600
   * - reset_both
     - Random traffic and random host transfers, then each reset alone at its minimum length, both together, both
       from each divider phase, and both in every cycle of a partition transfer from its acceptance to 4 cycles after
       its response, each followed by an access and a table row read.
     - Resets, Clock divider; R8
     - 9,900
   * - idle
     - Idle bursts of 20 to 285 cycles in every partition, overhead bytes that carry passing headers of an enabled
       connection at full and ODU4 rate, loss of sync, and each kind of tag fault with ``TAG_ERRORS``, alarm 1,
       ``ALARM``, ``IRQ_STATUS`` and ``irq`` checked. In each of the six rounds partition 5 sends one word with a
       column of 3,840 or more and one with a column from 3,825 to 3,839. Every partition also moves its tags 24 times
       to just before the end of an ODU frame, one lane further each time, so that ``rx_sof`` is checked in every word
       phase.
     - Input link, Tag check, Compaction, Alarms and interrupts
     - 7,600
   * - counter_wrap
     - Counter rows written through the SRAM models, with counts 2 below a carry into bit 28 (2^28 - 2), into bit 31
       (2^31 - 2) or below the wrap to 0 (2^32 - 2). No other run sets bit 28 or above of a count, since the design
       writes a counter row only with zero or with its own value plus one. In every partition four rows, two in each
       bank, are written after the table clear. Each gets four frames, three of them with a sequence gap, so that
       ``frames`` and ``seq_errors`` pass their carries in the same frames, and is then read by ``COUNT`` and
       ``COUNT_HIGH``. After these reads one row of each bank is written again and gets four more frames, so that both
       counts of each bank start once from each of the three values. The bench's table rows take the written values
       in the same cycle, and a row is written only while no frame or host request of it is open.
     - Tables, Lookup and sequence check, Address map
     - 4,900

A frame whose header arrives in the last input word before the sources stop is looked up but never leaves. On a
disabled connection it is dropped at the lookup and counts in ``DROPPED`` (rules 1 and 2 of Lookup and sequence check),
and the bench counts it in the same way. Where a host write to the connection's configuration overlaps such a frame, so
that the bench cannot tell whether it was dropped, the run fails with that reason. While the bench left these drops
out, the errors run failed with ``DROPPED`` one above the bench's count for some seeds (25, 29, 30, 44 and the run
without a seed among them), and passed with seed 1, which the sign-off command uses.

The sign-off command runs each run with ``+verilator+seed+1``, and the seed changes the random choices of the stimulus.
On the frozen RTL the runs were therefore also repeated with other seeds, all passing:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Runs
     - Seeds
     - Passed
   * - errors
     - none and 30 seeds, among them 25, 29, 30 and 44
     - 31 of 31
   * - each of the other eight
     - none, 1, 25, 695425566 and 2035525364
     - 40 of 40
   * - counter_wrap
     - none, 1, 25, 695425566 and 2035525364
     - 5 of 5

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below.

* A partition's reset pins follow the top pins by the two-flop synchronizer and one band stage for each partition up to
  and including its own, so partition *k* sees a core pin change made in cycle *a* in cycle *a* + 3 + *k*. In
  ``test_mode`` the synchronizer is bypassed and the change arrives in cycle *a* + 1 + *k*. Only the reset_core run
  depends on this, through the first word taken at partition cycle 256.
* After eight failed headers the hunt resumes at the first byte of position 0 after the eighth failed header's last
  byte. The runs avoid losses of sync from positions 185 to 191, where the other reading differs.
* A word with a column of 3,824 or more is one tag error. The next word is compared with it advanced by 24 columns with
  one carry, so it is a second tag error. A faulty word with a column of 3,840 or more carries only payload under
  either reading of its lanes. A word tagged 3,825 to 3,839 is filled as the specification's reading takes its lanes,
  payload and overhead filler.
* After a core reset or a control reset, alarm 1 is taken as unknown until ``TAG_ERRORS`` has been read.
* After a control reset, the held word is taken as unknown until the next ``STATE`` or ``COUNT`` read.
* The divider may stretch one clock period to three core cycles where both resets fix its phase, so ``ctrl_phase`` may
  repeat its low level once there.
* A transfer may be accepted at the control edge where the previous response is taken.
* ``STATUS`` bit 2 may read 0 only in a read that overlaps the table clear, since host operations wait for the clear.

Checks of netlists and layouts
------------------------------

The sign-off command judges the bench on the RTL and on both netlists, coverage, mutants, equivalence and every layout
check. The project's own scripts cover the rest. Each exits non-zero on a miss and on anything that it cannot read, and
each was seen to fail once on a bad input, as the last column says.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Check
     - Bad input that failed it
   * - ``scan-part``, ``scan-top``
     - A random 128-bit pattern shifted through each of the eight chains of the final netlist comes out again after
       exactly the traced length, with the traced polarity. The chains together hold every scan flop of the level.
     - ``scan-part-cut``: one scan input tied low, which leaves chain 6 broken and 362 flops out
   * - ``scan-inputs-part``, ``scan-inputs-top``
     - The proof behind the functional mode's setup false paths on the scan links. For every scan flop type in use,
       the Liberty next-state function is evaluated over all inputs, and SI has no effect on it while SE is 0. In
       the final netlists every scan input of a partition reaches only SI pins through buffers and inverters, and
       each partition scan output is driven only from its lockup latch. Every SE pin, and at the top every
       partition's ``scan_en`` pin, is driven from ``scan_en`` through buffers and an even number of inverters. At
       the top, each ``scan_in`` port drives only partition 0's scan input. Each partition's scan output has one
       sink, the next partition's scan input or, for partition 7, the SI pin that starts the top's own segment.
       Each segment is traced from flop to flop to its lockup latch, and the segments together hold every scan
       flop of the top. Each top ``scan_out`` port is driven only from its lockup latch, which drives nothing else.
     - ``scan-inputs-bad``: one scan input also wired to the D pin of a scan flop
   * - ``fourstate``
     - Icarus runs of each level from known inputs, with the resets released for four cycles and then both asserted
       for 40 core cycles. No control output may be unknown at any core cycle after the release, through the table
       clear, a burst of frames and register reads. The SRAM models replace a row on a write and start unknown.
     - ``fourstate-bad``: the reset skipped, one output forced unknown, and both resets asserted from time zero
   * - ``fourstate-netlist``
     - The same partition run on the routed netlist with the kit's cell models.
     - the reset skipped
   * - ``clock-part``, ``clock-top``
     - Insertion delay (595 ps core, 714 ps control) and skew (100 ps in each domain) over every register, latch and
       SRAM clock pin, at each corner and in each mode, and clock-pin slew where the SDC limits it. At the top it also
       gives each partition's pin arrivals and the top registers' mean against the partitions' registers.
     - limits set below the measured values, a missing parasitics file
   * - ``flat-timing``
     - Setup and hold of the top with every partition's final netlist and parasitics linked in, in both modes at SS and
       FF, including paths that start or end inside a partition.
     - a missing parasitics file, an unlinked cell, parasitics removed from 50 nets
   * - ``util-part``, ``util-top``
     - Starting utilization of 46%, cells and macros over the core, at the floorplan.
     - the routed database given as the floorplan
   * - ``slvt-part``, ``slvt-top``
     - SLVT cells at most 35% of the standard cells, fill, taps and end caps left out.
     - a copy with 8,994 cells swapped to SLVT
   * - ``ir-sum``
     - The static drops of the partition and the top added per rail, against 3% of the supply.
     - a report altered to 2.5% on VDD

Left unchecked
--------------

* Only some table rows are read back after a core reset. The clear of every configuration row is checked through frames
  of all 512 labels.
* The ``spare`` bit can be read but never set by the host or the datapath in revision A, so there its keep and clear
  rules are checked only as a bit that stays 0. In revision C every delivered frame sets it.
* Scan ports are held inactive in the bench, apart from ``test_mode`` around the last core reset of reset_core, and
  ``scan_out`` is checked only by the shift simulation.
* The exact cycle of the divider phase after both resets is not checked, only that ``ctrl_phase`` keeps alternating and
  that the master works in the new phase. The phases seen are printed.
* The bounds on internal delays above are the bench's, not the specification's.
* A drop that lands in the same cycle as the clear of a ``DROPPED`` read is not aimed at by any run. A copy of the RTL
  that loses such a drop passed all nine runs, and the Murphi models leave ``DROPPED`` out, so that collision is not
  checked.
* Flat timing keeps only the top's side of a net that crosses a partition pin. The partition's side of each clock
  pin's net, 75 um of M5 to the first tree buffer (about 1.4 kOhm and 8 fF, some 11 ps at SS), is therefore left
  out, and the partitions' registers are read that much early. Read without the top's side instead, those nets
  had no parasitics at all.

Revisions B and C
-----------------

The ECO patches of the bench (``eco/eco1_tb.patch``, ``eco/eco2_tb.patch``) make the bench's reference follow the
revision, and add directed runs of each ECO. ``eco/eco1_designs.patch`` and ``eco/eco2_designs.patch`` add the
group runs ``eco1`` and ``eco2`` to the run lists of both design files of the patched copies, so that the bench,
gate-level, coverage and mutant checks of each revision's sign-off run them, at a release too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``eco1_three_failures``
     - Three failed headers in a row return the delineator to HUNT, and the hunt resumes at the failed header's byte
       plus 193, the next position.
   * - ``eco1_two_failures_and_a_pass``
     - Two failures and a pass keep SYNC, and the count starts again.
   * - ``eco1_wrap``
     - A loss at position 191 resumes at position 0.
   * - ``eco1_every_position``
     - After a restart a frame is found at every one of the 192 positions.
   * - ``eco1_core_reset``
     - A core reset clears the count and restarts the hunt at byte 0.
   * - ``eco2_restart_on_first_frame``
     - A jump to zero on a connection's first frame after enabling counts as a restart.
   * - ``eco2_later_jump_to_zero``
     - A jump to zero on a later frame is a sequence error.
   * - ``eco2_first_frame_jumps_elsewhere``
     - A first frame that jumps to another number is a sequence error.
   * - ``eco2_rewrite_does_not_rearm``
     - A configuration rewrite of an enabled connection does not mark its next frame as a first frame.
   * - ``eco2_core_reset``
     - A core reset clears the first-frame mark.
   * - ``eco2_counters_once``
     - Each outcome changes each counter exactly once.

``make eco-bench`` (part of ``make ci``) builds the patched benches and runs every run on the patched RTL, where
each must pass, and the ECO runs on the frozen RTL, where each must fail through the bench's own ``$fatal``.

Mutants are drawn on the patched RTL by the sign-off runs of ``signoff/osudm_part_eco1.toml``,
``osudm_part_eco2.toml``, ``osudm_top_eco1.toml`` and ``osudm_top_eco2.toml``. Two survivors are new to the
revisions; the others are those of revision A below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason it survives
   * - ``host_port_core``, the term for the clear of ``spare`` inverted in the state macro enable (revision B,
       partition level)
     - As in revision A: ``spare`` is never set in revision B, so the enabling write writes the row back as it was
       read either way. In revision C a delivered frame sets ``spare`` and the runs catch this mutant.
   * - ``delineator``, bit 1 of the incremented failure count inverted where a failed header loads it (revisions B
       and C, top level, in partition 5)
     - The count has two bits and only its value 2 is read, as the third failure. From 0, the mutant counts 3, then
       (3 + 1) mod 4 with bit 1 inverted, which is 2, so the third failure still finds 2. A failure that ends SYNC
       loads 2 in place of 0, but the count is read only in SYNC and by the candidate tracker for a SYNC candidate,
       and both follow a passing header, which loads 0. The sign-off command's proof did not decide within its time
       at the top level. ``make mutant-proof`` proves the delineator's outputs equal with and without the mutant,
       from zeros and one reset, by ABC's PDR on a miter (``tests/formal/delineator_miter.sv``), in under
       3 minutes. ``make mutant-proof-bad`` inverts bit 0 in its place, and the proof must fail.

Speed grade 1.25 GHz
--------------------

The grade runs revision C's bench unchanged. Its design files, written by ``make grade-designs``, carry revision C's
run list and run time, and the sign-off command applies the grade's period of 0.8 ns to every run, so the bench,
gate-level, coverage and mutant checks and the power workload all run at 1.25 GHz. The grade's RTL patch moves the
core reset's last stage into each partition and keeps the release on the same edge, so the reset runs count the
same cycles, and the bench figures are revision C's (23.872 bytes a cycle, 9 cycles of latency, 12,487 cycles of
workload, runs grade_third_route and grade_top_first). Sign-off's ``equiv`` and ``rtl`` checks compare the netlists
with the patched RTL. In runs grade_third_route and grade_top_first the partition draw caught 30 of 30 mutants and
the top draw 29 of 30, whose survivor is mutant 2 of the top draws of B and C above, in the delineator that the grade
keeps unchanged. Control mutants were 20 of 20 and coverage 100% at both levels. The four-state runs of the grade's
RTL and routed partition (``make fourstate-1250``, ``make fourstate-netlist-1250``) pass. ``make ci`` runs the
grade's benches at both levels.

Mutants
-------

The sign-off command draws mutants at both levels with::

    signoff run signoff/osudm_part.toml --only mutants
    signoff run signoff/osudm_top.toml --only mutants
    signoff run signoff/osudm_top.toml --only mutants --seed 2

At the partition level the mutants are placed in partition 0 of the top, and at the top level in any partition. The
mutants below survive. Each changes nothing that the ports can show.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason it survives
   * - ``host_port_core``, the term for the clear of ``spare`` inverted in the state macro enable
     - Without the change, a configuration write that sets ``enable`` from 0 to 1 writes the state row back as it was
       read, with ``spare`` cleared. With it, that write is left out, and every other configuration write writes the
       state row back as it was read. ``spare`` is always 0 in revision A, on which these mutants are drawn. In
       revision C a delivered frame sets it, and the mutant then leaves it set through an enabling write. The row
       cannot change between the read and the write, because a disabled connection's frames write no state row and
       the start and abandon rules keep every frame's write-back out of the operation. So the row holds the same value
       either way. ``make mutant-proof-state-enable`` proves this for revisions A and B (see the next section).
   * - ``counters``, bit 5 of the counter address inverted for lookups, write-backs and host operations
     - The table clear is the only access left as it is, and it writes every row. Every other access uses the row
       with bit 5 inverted in the same way, so each connection keeps one row of its own and every count is the same.
       Proved by ``make mutant-proof-counter-address``.
   * - ``host_port_core``, the abandon rule also applied in the done phase of an operation
     - This has an effect only where a header check that can give a lookup falls in the first cycle of the done phase
       and that cycle begins at a ``clk_ctrl`` edge, so that the control side never sees the acknowledgement. The
       done phase begins three cycles after the start. A start in the first cycle in which the request is seen begins
       at a ``clk_ctrl`` edge, so its first done cycle ends at one, where the acknowledgement is taken. A start after
       the table clear comes long before the first frame. Any other start follows a wait for the table and comes
       three (state and configuration) or four (counters) cycles after a header check. The next header check is at least eight cycles after that one, since a frame is 192 stream bytes,
       so it cannot fall three cycles after the start. Proved by ``make mutant-proof-abandon``.
   * - ``realigner``, the last-word flag of the output queue written in every cycle
     - The flag of the free entry is written in every cycle. It reaches a queued word only when the queue holds two
       words and the first does not leave. The queue holds two words only in the cycle in which their frame's
       decision arrives, and the first word leaves in that cycle. Argued, not proved: ``make mutant-proof-queue-flag``
       proves it given that the queue never holds two words without a pop, but ABC's PDR proved that property
       (``queue_timing``) once in 17 minutes and did not finish a second run within the target's 30 minutes.

Survivors of release 1.1
------------------------

The mutant check of every configuration draws 30 mutants over all modules. The table gives each survivor of the draws
in run ``release_1_1``, numbered as in the command's ``mutants/mutants.csv``, with the reason that it survives and
whether a proof or an argument settles it. Each of the three partition draws also had one mutant that the command
proved equivalent and replaced. Each of the three top-level draws had one mutant that the command set aside by its rule
for a RAM's idle pins and unused reads, without proof, and redrew (mutant 12, ``enable_q`` of a state macro's port
register in partition 7 stuck at 1).

.. list-table::
   :header-rows: 1
   :widths: 17 9 30 44

   * - Configuration
     - Caught
     - Survivor
     - Reason and status
   * - ``osudm_part`` (A)
     - 28 of 30
     - 11 (``ram_256x64`` port register of counter bank 1, ``write_data_q[28]`` stuck at 0)
     - Bit 28 of a count is set only after 2^28 frames of one connection, which no run of release 1.1 reached. The
       counter wrap run catches it in every partition draw of release_1_1_1.
   * -
     -
     - 30 (``host_port_core``, ``config_write_op && clear_spare`` inverted in ``state_enable``)
     - Changes no output. Proved by ``make mutant-proof-state-enable``.
   * - ``osudm_part_eco1`` (B)
     - 28 of 30
     - 11 and 30, as in A
     - As in A. ``make mutant-proof-state-enable`` runs its proofs on revision B's sources as well.
   * - ``osudm_part_eco2`` (C)
     - 29 of 30
     - 11, as in A
     - As in A. Mutant 30 is caught in C by the ``eco2`` run (``eco2_rewrite_does_not_rearm``).
   * - ``osudm_top`` (A)
     - 30 of 30
     - none
     -
   * - ``osudm_top_eco1`` (B), ``osudm_top_eco2`` (C)
     - 29 of 30 each
     - 2 (``delineator`` of partition 5, ``fail_failures[1]`` inverted in ``header_good ? '0 : fail_failures``)
     - Changes no output of the delineator. Proved by ``make mutant-proof`` on revision B's delineator, which revision C
       keeps as it is.

In run ``release_1_1_1``, with the counter wrap run, the partition draws caught 29 of 30 (A), 29 of 30 (B) and 30 of 30 (C), the counter bank's write data bit 28 among them, and the top draws 30, 29 and 29 of 30. The survivors left are mutant 30 of the partition draws of A and B and mutant 2 of the top draws of B and C, each proved above to change no output. Control mutants were 20 of 20 in every draw.

The state macro enable (mutant 30)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the commit of an operation, ``host_port_core`` enables the state macro of the row's bank when
``state_write_op || (config_write_op && clear_spare)`` holds, and raises ``state_write`` for every state write and
configuration write. The port registers in ``ram_256x34`` take the write as ``enable && write``, so a write without an
enable does not reach the macro. An enable without a write is a read, and the macro then gives the addressed row on its
read port in the next cycle and leaves the row as it was. The inverted term enables the macro at a commit when
``state_write_op || !(config_write_op && clear_spare)`` holds, which changes three cases:

* A configuration write that sets ``enable`` from 0 to 1 no longer writes the state row back with ``spare`` cleared.
* Every other configuration write writes the state row back as it was read, with ``spare`` cleared.
* The commit of a configuration read, a state read or a counter snapshot also reads the addressed state row.

The mutant changes the enable of the state macros and nothing else, because ``state_write``, the row address and the
write data do not depend on it and no other block reads it. It reaches the outputs only through the state rows and the
state read port. In revisions A and B no write sets ``spare``. The table clear writes zeros, and host state writes and
frame write-backs keep the bit as they read it. The row also cannot change between the read at the start of an
operation and its commit, since a write operation starts only three cycles after the last lookup and is abandoned when
a lookup comes before its commit. A write-back that the mutant adds or leaves out therefore writes the value that the
row already holds. An extra read either is the same read as that of a lookup in the same cycle, or gives its data two
cycles after the commit, in a cycle where neither the host port nor the sequence check uses that macro's read port. In
revision C every delivered frame sets ``spare``, so with the mutant an enabling write leaves the first-frame mark
unset, and every other configuration write, a rewrite of an enabled connection among them, clears it. The ``eco2`` run
catches this where a ``STATE_HIGH`` read after such a rewrite returns ``spare`` as 0.

``make mutant-proof-state-enable`` proves that the mutant changes no output of revisions A and B. The unit is the
smallest whose outputs settle it: ``host_port_core``, ``sequence_check`` and both state macros with their
``ram_256x34`` wrappers, once with the original and once with the mutated host port, under one ``lookup``
(``tests/formal/state_enable_miter.sv``). Both copies get the same inputs, and the configuration and counter read data
are free inputs. In every cycle the miter compares every output of the host port except its state port, the sequence
flags and the contents of the state rows. The proof starts from zeros and one core reset, as in ``make mutant-proof``.

Each state macro is replaced by a model (``tests/formal/fakeram7_256x34.sv``) that keeps one row, at an address that
the solver chooses and then holds, and gives free data for every other row and after a cycle without enable. Both
copies get the same data when they read the same row in the same cycle. Until some row differs between the copies,
every read of the same row gives both the same data, and the row that differs first can be the kept one, so comparing
the kept rows covers every row. The model replaces a row on a write, where the kit's model ORs the write into it.

The rest of the partition is represented by the assumptions below. The first two are proved by the same target on the
front of the partition (``tests/formal/lookup_timing.sv``, which wires the table clear, input register, compactor,
aligner and delineator as in ``osudm_part`` and leaves the input words free), for the delineators of A and B. The
third is argued.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Assumption
     - Basis
   * - In a core reset cycle the table clear writes row 0, and once ``ready`` has risen no clear write comes before the
       next core reset.
     - Proved by ``lookup_timing``.
   * - A lookup (``lookup_soon``) comes only while ``ready`` is high and at least three cycles after the previous one.
       ``lookup_valid`` comes only in the cycle after a lookup outside a core reset, with the same bank and row.
     - Proved by ``lookup_timing``.
   * - ``request_write``, ``request_address`` and ``request_wdata`` hold in every cycle in which the core side of the
       host port is not idle.
     - Argued. The control side loads them only with a spine request. A partition gets one transfer at a time, so the
       next request comes after the response, which the control side gives when it takes the acknowledgement, and the
       core side is idle one core cycle after the request falls. A control reset that cuts a transfer lasts 32 core
       cycles at least, longer than the rest of any operation.

The miter is proved by k-induction (``smtbmc`` with Yices, depth 12) with lemmas that the registers of the two copies
are equal and, in A and B, that ``spare`` is clear in the kept rows. ABC's PDR had not finished the miter after
40 minutes. ``lookup_timing`` is proved by ABC's PDR. ``make mutant-proof-state-enable-bad`` runs the same miter with
the same mutant on revision C, without the lemma on ``spare``, which C does not keep. That proof must fail, and it
fails at step 8, where a delivered frame sets ``spare`` in a row and a configuration write then sets the row's
``enable``, which clears ``spare`` in the original and leaves it set in the mutant. The target also runs
``lookup_timing`` on a delineator whose ``lookup_valid`` also follows passes in HUNT, which must fail. On the RTL of
release 1.1, with one thread each:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Run
     - Sources
     - Status
     - Time
   * - ``lookup_timing_A``
     - A
     - PASS
     - 8 s
   * - ``lookup_timing_B``
     - B
     - PASS
     - 10 s
   * - ``state_enable_A``
     - A, with mutant 30
     - PASS
     - 5 s
   * - ``state_enable_B``
     - B, with mutant 30
     - PASS
     - 5 s
   * - ``state_enable_C`` (bad)
     - C, with mutant 30
     - FAIL at step 8, kept row
     - 4 s
   * - ``lookup_timing_hunt`` (bad)
     - A, lookup after a hunt pass
     - FAIL at step 263, ``lookup_valid``
     - 46 s

The delineator mutant (mutant 2 of the top level)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor inverts bit 1 of ``fail_failures`` where ``header_good ? '0 : fail_failures`` takes it, in the load of
``failures`` (line 246 of revision B's delineator). ``make mutant-proof`` makes the same change, replacing
``fail_failures`` in that line with ``{~fail_failures[1], fail_failures[0]}``, and ``make mutant-proof-bad`` inverts
bit 0 in its place. On the RTL of release 1.1, ``failure_bit1`` gave PASS in 1 min 34 s and ``failure_bit0`` gave FAIL
in 1 min 21 s, as each must.
