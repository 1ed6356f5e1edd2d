Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. The review worked concrete cases through it step by step, recomputed its budgets, and reported only faults that a failing case could show. A second review of the plan found S1 to S4. Every later change to the architecture is reviewed in the same way.

The fixes are in the plan and the interface specification. The last column names where each case is covered: a run of the top-level testbench, the Murphi models (``make model``), a project script, a synthesis record or the sign-off run. Results are recorded with the runs. The two scripts marked as not yet run are written with the first full pass of both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In HUNT one candidate was checked in each stream word and a failure moved it one byte, so its lane and word phase advanced together and repeated after 24 checks. A hunt starting at lane 0 of word 1 never found headers at lane 5 of words 0, 8 and 16, and seven start-ups in eight never reached SYNC.
     - serious
     - The frame position is a byte position from 0 to 191 and a failed candidate moves 25 bytes, so every position is tried within 192 checks. Checks are pipelined, and a pass cancels the checks behind it.
     - ``hunt``
   * - R2
     - The realigner took only complete aligned words. With the frame at lane 17 and a header word followed by one payload word, an idle cycle and an overhead word, the first payload word left at edge 12, where the plan gave 9 to 10.
     - serious
     - Network 3 takes the payload from the aligner's window once 24 payload bytes are present there. A short queue releases the first word when its flags are registered.
     - ``latency``
   * - R3
     - Latency was counted from the input register's edge to the output register's edge, which gives 1 for a design of those two registers alone, whose word appears at the pins two cycles later.
     - serious
     - Latency is counted in cycles at the pins, from the header-completing word on ``rx_*`` to the first payload word on ``tx_*``.
     - ``latency``
   * - R4
     - A stream below the full rate delivers the first payload word late through idle cycles alone. An ODU4 fills about half the cycles and a slow ODUflex one in 20, so no design meets 13 cycles counted literally.
     - serious
     - Idle cycles before the payload-completing word are not counted. The interface specification states the rule and its reason.
     - ``workload``, ``latency``
   * - R5
     - With every macro output registered first, the flags could be registered only at edge 8 and the state written at 9. The planned schedule and the host's wait bound then described a pipeline that would not be built, and a model of it would check the wrong design.
     - serious
     - The configuration and state outputs feed the check logic of edge 7 directly, the state is written at 8, and the counter row is registered and written at 9. The host's longest wait is derived from that schedule.
     - ``make model``, ``host``
   * - R6
     - Three 42 um macros stacked from one third of the 172 um height end at 183.3 um, 11.3 um past the north edge.
     - serious
     - Each macro column is stacked down from the north edge and ends 46 um above the south edge, which leaves the compactor and aligner a region of the full width.
     - ``scripts/check_floorplan.py``
   * - R7
     - The top's own registers sat on the trunk at 250 to 350 ps while the partitions' registers were at about 550 ps. The skew of about 270 ps in one domain made spine, reset and scan paths into the partitions miss hold by 150 to 270 ps, and the top's port budgets counted from a different mean arrival.
     - serious
     - The top's own registers are on a delayed branch that matches the partitions' register arrival, so the block has one mean arrival. The top's scan segment ends in a lockup latch.
     - ``make clock-top``: the top's registers arrive within 5.1 ps (core) and 0.8 ps (control) of the partitions' registers at SS, and ``make flat-timing`` passes every path between the top's registers and the partitions' pins, with +24.1 ps of hold at FF (runs/top_fourth_route.rst)
   * - R8
     - The AXI4-Lite ports are timed on ``clk_ctrl``, which is made inside the top. A master dividing its own core clock cannot know which core edge the divider uses, so after about half of all resets it samples one core period early.
     - serious
     - The top drives ``ctrl_phase``, a registered core-clock output that is high in each core cycle ending on a ``clk_ctrl`` rising edge.
     - ``host``, whose master follows ``ctrl_phase``, and ``reset_both``, which starts the divider in each phase
   * - R9
     - Two banks per table fail at both ends of the sizing parameter. At 1,024 connections label bit 9 selected nothing, so label 600 used the rows of label 88, and at 256 the bank-1 macros were never used.
     - serious
     - Each table has ``CONNECTIONS``/256 banks selected by the label bits above bit 7. The outline, macro columns, grid and IR budget are stated for 512 alone, and another value reopens them.
     - ``workload`` at 512, and the synthesis record in ``runs/`` of any other value tried
   * - R10
     - A ``clk_ctrl`` arrival 50 ps after ``clk_core`` at the partition pins costs hold on paths between the two domains inside the partition, which neither level's sign-off sees.
     - minor
     - The trunks are balanced within 10 ps at each partition, and the partition's control tree is built to the core tree's latency within 20 ps.
     - ``make clock-top``: the trunks differ by -4.5 to -0.2 ps at SS and -3.8 to -0.7 ps at FF (runs/top_fourth_route.rst), against up to 12.0 ps in top_third_route. The core trunk's root delay buffer nearest the trunk is RVT, set from two trials, and the partition's trees differ by 1.4 ps. Paths between the domains inside a partition keep 50 ps more uncertainty for the trunks' derates and offset, and ``make flat-timing`` passes them with +7.3 ps of hold at FF
   * - R11
     - ``-divide_by 2`` describes a clock high for half its period, but the clock-gate divider gives 444.4 ps high in 1,777.6 ps.
     - minor
     - ``clk_ctrl`` is defined with ``-edges {1 2 5}`` at the top and with the same waveform on the partition's port.
     - the SDC as read by sign-off
   * - R12
     - Clearing the spare bit on every configuration write re-armed ECO 2 whenever an enabled connection's row was rewritten, for example to change its connection ID, so the next jump to zero would count as a restart.
     - minor
     - The configuration write reads the old row and clears the spare bit only when ``enable`` goes from 0 to 1.
     - ``host``
   * - S1
     - Nothing initialized the tables, so after power-up a label never configured could have a random ``enable`` bit and leave with a random connection ID. An enabling write could also see no change from 0 to 1 and leave the spare bit random.
     - serious
     - After each core reset every row of the six macros is cleared, which takes 256 cycles. Input is ignored and host operations wait until it ends.
     - ``reset_core``, and gate-level simulation from random and all-ones start states in sign-off
   * - S2
     - Resets were asserted asynchronously into synchronous logic. A core reset falling just before a control edge could be seen by some slave flops and not by others, so a write could be accepted and never answered.
     - serious
     - Both edges of each reset pass through a two-flop synchronizer with no asynchronous clear, and every flop downstream uses the synchronized level.
     - ``reset_both``, ``reset_core``
   * - S3
     - A divider toggle cleared by the core reset alone would stop ``clk_ctrl`` during a core reset and restart it in an unknown phase.
     - serious
     - The toggle is cleared once, when both resets are seen asserted, and never by one alone.
     - ``reset_core``, in which ``clk_ctrl`` and ``ctrl_phase`` keep running, and ``reset_both``
   * - S4
     - The latency rule discounted idle cycles after the payload had arrived, which would hide a pipeline that advances only on valid words.
     - serious
     - Only the idle cycles before the payload-completing word are discounted.
     - ``latency``, with a low-rate stream

Every testbench run named above passes on the RTL (runs/function_checks.rst), the Murphi models pass (doc/models.rst), and the floorplan check passes on the placed partition (runs/part_trial_place.rst). For S1, sign-off's gate-level simulation of all nine runs passed on the partition's synthesised and final netlists from three random start states and from all ones (runs/part_fourth_route.rst).

One weakness of the S3 fix remains. A four-state simulation that holds both resets asserted from time zero leaves the toggle unknown, because the one-cycle clear is taken from a change that the simulation never sees. The toggle is known after the first joint reset that follows a cycle with either reset released, and in silicon it holds a value of either phase, which ``ctrl_phase`` shows. The four-state simulation (``make fourstate``) therefore starts with the resets released for four cycles, and its run with both resets asserted from time zero fails on ``ctrl_phase`` as expected (``make fourstate-bad``).

Review of the ECOs
------------------

The two ECOs were reviewed in the same way before their patches were written, from the requirements, the plan and the sections of the interface specification on revisions B and C with the base sections that they refer to. Each entry is a case worked through that text, with the outcome that the text gives and whether it decides the case. An entry of severity none confirms a point where a fault was likely. In the entries *n* is the first stream byte of the third failed header, *p* its frame position, *e* the expected and *r* the received sequence number. The last column names the directed test of the ECO bench or the test in ``model/test_model.py`` that is to cover the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The restart at stream byte *n* + 1 reads bytes that the window has already overwritten. The third failed check is issued in the first cycle that holds byte *n* + 7, and that cycle's word can end at byte *n* + 30. The candidate at *n* + 1 is issued in the next cycle at the earliest, after a word that can end at *n* + 54, and the 48-byte window (stream byte *b* in window byte *b* mod 48) then holds bytes *n* + 7 to *n* + 54. A hunt gains only one byte on each full word, so the next five candidates also trail the newest byte by more than 47. In the case that ECO 1 is made for, a byte inserted ahead of the frames, the true header is at *n* + 1. With frames at position 25 and a byte inserted before the header at 409, the headers at 409, 601 and 793 fail, and the true header at 794 is checked with bytes 842 to 847 in place of 794 to 799. Position 26 comes round again only at the 193rd candidate (byte 5,594), 200 words later, which breaks the specification's bound of 192 checks. At full rate this happens in 6 of the 24 word phases for the first candidate and in one phase fewer for each of the next five. The design change's statement that the candidate at *n* + 1 "has not been dropped" from the window is wrong. Revision A's rule of at least 8 bytes after the failed header exists for this reason.
     - serious
     - The hunt resumes at stream byte *n* + 193, the first byte at or after *n* + 8 whose position is (*p* + 1) mod 192. This reads the requirement's "byte after the failed header" as a frame position, as revision A reads "byte zero", and it matches the plan's "position plus one". The reload becomes a constant step of 193 bytes with the window address and the position each plus one, and the first candidate is then issued at most 30 bytes behind the newest byte. Keeping *n* + 1 would need a window of at least 54 bytes, which does not fit the 300 cells of an ECO. Applied in the revision B text (loss of delineation, its example, the pipelined check, resets and the design change), in the reference model, whose restart for revisions B and C is the failed header plus 193, and in its four revision B tests.
     - ``eco1 every position``, with the frames moved by 1, 26, 51, 76, 101 and 126 bytes ahead of the first failed header, so that a true header lies at each of the first six candidates of a restart at *n* + 1, in all 24 word phases. The model tests cannot show this fault, because the model checks candidates one after another with the whole stream at hand
   * - E2
     - The requirements give no acquisition time. The figure of 4,800 bytes is the specification's own bound from R1, 192 checks of 25 bytes each. Counted from *n*, the last of 192 candidates from *n* + 1 is at *n* + 4,776 and its header is complete at *n* + 4,783. With the restart of E1 these become *n* + 4,968 and *n* + 4,975, against *n* + 4,981 in revision A, whose restart lies up to 199 bytes after *n*. SYNC follows 192 bytes later in each case. No position is skipped or tried twice within the 192 checks.
     - minor
     - Applied. The revision B text gives the bound as 192 checks, as in revision A, whose text gives the 4,800 bytes, and the last candidate at *n* + 4,968 with its header complete at *n* + 4,975. ``test_hunt_after_a_restart_reaches_every_position`` finds the worst case at exactly *n* + 4,968.
     - ``eco1 every position``, which reports the worst hunt in checks and in bytes from the first candidate, and ``test_hunt_after_a_restart_reaches_every_position``
   * - E3
     - Three failures in a row in SYNC with the frames in place. Each failed header drops its frame and increments ``CRC_ERRORS``, the third included, and the third also increments ``SYNC_LOSSES``. ``DROPPED`` is unchanged. ``STATUS`` reads HUNT with position 0 until a candidate passes, and alarm 0 is high from the loss until SYNC is entered again. A pass of the third check cancels the restart. The old position is candidate 23, so such a burst costs seven frames with the restart of E1 (three failed, three passed over by the hunt and the one found in HUNT), against six with the restart at *n* + 1.
     - none
     - None needed. The text decides every outcome. The model test now expects the restart of E1, with the header found at candidate 23.
     - ``eco1 three failures``, which must read ``CRC_ERRORS``, ``SYNC_LOSSES``, ``DROPPED``, ``STATUS`` and ``IRQ_STATUS``, and ``test_three_failures_return_to_hunt_after_the_failed_header``, which checks the counters but not the alarm
   * - E4
     - Two failures, a pass, then failures. The pass sets the count to 0 whether its frame is delivered or dropped for its label or its enable bit, so fail, fail, pass, fail, fail stays in SYNC and the third failure after the pass returns to HUNT. ``CRC_ERRORS`` counts all five failures.
     - none
     - None needed. The text decides it.
     - ``eco1 two failures and a pass``, which should make the passing header one of a disabled connection in one round, and ``test_two_failures_and_a_pass_keep_sync``
   * - E5
     - A failure in PRESYNC. Revision B leaves PRESYNC to revision A, so the state returns to HUNT at the failed header plus 25, nothing is counted and the count stays 0. The hunt goes on with the position that it would have tried next, so no position is skipped. A PRESYNC failure after a loss needs a header that passes by chance or a second move of the frames, and no ECO 1 test makes one.
     - none
     - None needed in the text. A round of ``eco1 three failures`` should move the frames again between the header found in HUNT and its PRESYNC check. ``test_presync_failure_in_revision_b_follows_revision_a`` was added to the model. It checks the PRESYNC failure of revision A on revision B, and one after a loss with the frames moved by 40 bytes.
     - ``test_presync_failure_resumes_after_the_failed_header``, on revision A only. No revision B test covers it
   * - E6
     - A failed header at position 191. The first candidate has position 0, the first byte of the next 192-byte block. Its window address wraps too, from 47 to 0, and the address also wraps after failed headers at positions 47, 95 and 143, which the design change does not name.
     - minor
     - Applied. The design change names the wrap of the window address from 47 to 0, after a failed header at position 47, 95, 143 or 191, and that of the position from 191 to 0. ``test_hunt_restart_wraps_from_191_to_0`` checks both on the model's restart byte.
     - ``eco1 wrap`` for position 191, ``eco1 every position`` for 47, 95 and 143, and ``test_hunt_restart_wraps_from_191_to_0``, which sees the position alone because the model has no window
   * - E7
     - A core reset during the count sets the count to 0 and restarts the hunt at stream byte 0, not after a failed header. A control reset changes neither. A count of 2 kept through a core reset would make the next single failure a loss.
     - none
     - None needed. The text decides it. ``test_core_reset_during_the_failure_count`` was added to the model, with a control reset that keeps a count of 2 and a core reset after which one failure keeps SYNC.
     - No test covers it. No ECO 1 test resets with a count of 1 or 2, and the base runs do not aim a reset at the count
   * - E8
     - The testbench encodes revision A. Its reference has a failure limit of 8 and the restart at position 0, the ``errors`` run sends runs of 1 to 7 failed headers that keep SYNC, the ``hunt`` run sends chains of eight, and the verification document's reading of the restart and its note that ``spare`` is never set are those of revision A. Run on revisions B and C by the ECO sign-off, these runs fail on a correct patch.
     - serious
     - The bench's reference takes the revision, as the reference model's ``Partition(revision)`` does. The base runs keep their stimulus and are judged by the rules of the revision under test, and the readings and unchecked items of the verification document are given for each revision. Open. Only the verification document's two statements that ``spare`` is always 0 were changed, to name revision A. The bench and its reading of the restart are still those of revision A.
     - the bench runs of both ECO sign-off configurations, and ``test_revision_a_still_needs_eight_failures`` for the model
   * - E9
     - The requirements estimate 2 flops for ECO 1 and the plan has two new flops join the nearest clock leaf and scan chain. The change as specified, and with the fix of E1, adds none. The failure count needs 2 bits instead of 3, so a resynthesised count loses a flop, and the ECO script would have to close a scan chain around it, which the plan does not provide for. The reload adds an increment modulo 48 and one modulo 192 to the candidate loop, no deeper than the existing step of 25, and that loop had 374.4 ps of slack in the trial placement against the 88.9 ps that the plan reserves (runs/part_trial_place.rst).
     - minor
     - The plan now says that ECO 1 removes the count's third flop and adds none, so its scan chain is one shorter and the ECO stage joins the chain across the removed flop. The resynthesis also drops five bits of the reload step that the new reload makes constant or equal to other flops, so revision B has six flops fewer, all on chain 7 (362 to 356), with the position loop at +263.2 ps (runs/eco_first.rst).
     - the scan shift simulation through every chain and the equivalence of ECO 1 to its changed RTL
   * - E10
     - Restart on the first frame. With ``spare`` 0, *r* = 0 and *e* not 0, the frame is delivered with ``tx_error`` 0, ``frames`` is incremented, ``seq_errors`` and ``seq_error`` are unchanged, and the row is written with ``expected`` 1, ``last`` 0 and ``spare`` 1. With *e* = 0 the frame is simply in sequence. In ``sequence_check`` the gap and repeat terms feed the registered flags, which give ``tx_error`` and the ``seq_errors`` count, and also the ``seq_error`` bit of the write-back. A patch that clears only the registered flags would set ``seq_error`` on a restart.
     - none
     - Applied. The design change names the gap and repeat terms (``sequence_gap`` and ``sequence_repeat``) and says that they feed ``tx_error``, the ``seq_errors`` count and the ``seq_error`` bit of the write-back alike.
     - ``eco2 restart on first frame``, which must read ``STATE`` and ``STATE_HIGH`` after the restart, and ``test_restart_on_the_first_frame_after_enable``
   * - E11
     - A first frame that jumps anywhere but zero is a gap or repeat and sets ``spare``, so a jump to zero on the next frame is an error. A later jump to zero is a gap for *e* from 32,769 to 65,535 and a repeat for *e* from 1 to 32,768. The wrap from 65,535 to 0 has *e* = 0 and is in sequence on any frame. After a core reset *e* is 0, so a first frame numbered anything but 0 is a gap unless the host writes ``STATE`` first.
     - none
     - None needed. The text decides it.
     - ``eco2 first frame jumps elsewhere``, ``eco2 later jump to zero``, ``test_first_frame_that_jumps_elsewhere_is_an_error`` and ``test_later_jump_to_zero_is_an_error``. A first frame with *r* = *e* = 0 is in ``test_restart_and_error_counted_exactly_once``. The wrap on a connection without its mark is covered only by the ``errors`` run on revision C, after E8
   * - E12
     - Rewrites and arming (R12). A configuration write that leaves ``enable`` at 1 does not write the state row, so ``spare`` stays 1 and a later jump to zero is an error. A connection enabled with ``seq_check`` 0 spends its mark on its first delivered frame, so turning the check on by a rewrite gives no restart. Only a write of ``enable`` 0 followed by ``enable`` 1 arms the mark again, and frames between the two are dropped and counted in ``DROPPED``. This reads the requirement's "first frame after the enable bit is set" literally and agrees with the plan, in which ``host_port_core`` is unchanged. The mutant that inverts the clear of ``spare`` in ``host_port_core`` survives on revision A only because ``spare`` is always 0 there.
     - none
     - None needed in the text. On revision C that mutant must be killed. It is: the ``eco2`` run catches it in the mutant run of revision C's partition (runs/eco_first.rst).
     - ``eco2 rewrite does not re-arm``, which must include the disable and enable step as ``test_rewrite_of_an_enabled_connection_does_not_rearm`` does, and the mutant run of the ECO 2 sign-off. The check turned on later is in ``test_restart_and_error_counted_exactly_once``
   * - E13
     - An enabling write against a frame of the same connection, worked through ``host_port_core`` cycle by cycle. The operation starts in cycle *S* only if no PRESYNC or SYNC header check is at edge 4 in *S*, *S* - 1 or *S* - 2, it is abandoned if one arrives in *S* + 1 or *S* + 2, and it writes the configuration and state rows in the same cycle *S* + 2. A frame checked in *S* - 3 or earlier has written its state row by *S* - 1, and one checked in *S* + 3 or later reads both new rows. No frame sees the new ``enable`` with the old ``spare``, and none writes back over the clear. The text says that "a new frame" abandons the write, while every header check in PRESYNC or SYNC does so, of any connection and whether it passes or not.
     - minor
     - Applied. The first collision row of revision C names every header check in PRESYNC or SYNC, whatever its connection and outcome.
     - ``make model`` in its second mode, in which every write-back sets the bit. No ECO 2 test aims the enabling write at each cycle of a frame of the same connection. The ``host`` run's enables over 16 offsets do so on revision C after E8
   * - E14
     - Resets in revision C. A core reset clears every row, so every connection is disabled with ``spare`` 0, and an enabling write that it cuts is abandoned. A control reset leaves the tables alone. An enabling write cut by a control reset either commits both rows in one cycle or is abandoned, so a connection is never enabled without the clear. The base rule for transfers says that the core side completes an operation that has read a macro, but one abandoned for a header check after the control reset is never started again, because the request has dropped. The outcome stays within what the text allows.
     - minor
     - Applied. The base rule for transfers cut by a control reset says that the core side completes a started operation unless a header check abandons it before its write, and that an abandoned operation is not started again. This agrees with ``host_port_core``, where the control reset drops the request and a start needs it.
     - ``eco2 core reset`` and ``test_core_reset_clears_the_spare_bit``, which also applies a control reset. No test cuts an enabling write with a control reset
   * - E15
     - Counters. A restart is counted in ``frames`` alone, a gap or repeat in ``frames`` and ``seq_errors``, and a dropped frame in ``DROPPED`` alone, so each event is counted exactly once and no frame is both a restart and an error. The text adds that the host sees the last restart through ``last`` = 0, but ``last`` = 0 and ``expected`` = 1 also follow the wrap to 0 and a later jump to zero, so a restart leaves no trace of its own.
     - minor
     - Applied. The counters of revision C say that the host sees the mark through bit 1 of the held word, and that a restart leaves no other trace, because ``last`` = 0 and ``expected`` = 1 also follow the wrap from 65,535 and a later jump to zero.
     - ``eco2 counters once`` and ``test_restart_and_error_counted_exactly_once``
   * - E16
     - Two connections interleaved, such as *c* and *c* + 256, which share a row address in different banks. Each mark is in its own row and bank. Frames of one connection are at least 192 stream bytes and so at least eight cycles apart, and the state row is read at edge 6 and written at edge 8, so the second frame reads the mark that the first one set without a bypass. An enabling write for one connection is held off, but not changed, by the other's header checks. The held word is shared by every row, so ``STATE`` and ``STATE_HIGH`` of one connection are read before those of the other.
     - none
     - None needed. The text decides it.
     - ``eco2 counters once``, which should interleave *c* and *c* + 256 at full rate. ``test_restart_and_error_counted_exactly_once`` interleaves four connections, in one bank since the model has no banks
   * - E17
     - The ECO 2 change lies on the partition's slowest register paths in the trial placement, from the state macro output to the write-back flop of ``seq_error`` (119.4 ps of slack) and to the sequence flags (143.8 ps), while the plan reserves slack for ECO 1's loop alone (runs/part_trial_place.rst). The zero test of *r* comes from a register, so the change adds one gate at the end of the compare on both paths.
     - minor
     - Timed on revision C's sign-off parasitics. The path from the sequence check's bank select register ``data_bank`` to the ``spare`` write-back flop now has 48.5 ps at SS, where revision A's worst register path had 100.2 ps and this one was not among its five worst. The state macro read to that flop has 82.4 ps (115.0 ps in revision A) and to ``decision_error[0]`` 95.6 ps (143.7 ps). The partition's worst setup stays +18.8 ps, at a scan input (runs/eco_first.rst).
     - setup at SS in the ECO 2 sign-off. No test before the patch

The changes of E1, E2, E6, E13, E14 and E15 were made to the interface specification and the model before the RTL patches were written, and the plan took the decision of E9. E8 falls to the testbench patches of the ECOs, and E17 to the timing of the ECO 2 partition. The ECO tests named above are written with those patches, and the model tests are in place.

Review of the 1.25 GHz grade
----------------------------

The grade's plan (plan, section Speed grade 1.25 GHz) was reviewed twice in the same way. G1 to G3 came from the review of the job as stated, before any layout. F1 to F6 came from a review of the plan section with its constraints, its RTL patch and its sign-off configurations, which recomputed every figure and found the port budgets, the reset release cycles, the hold minimums, the control clock's waveform and the agreement between the constraints and the sign-off files correct.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition gave the top 40% of the period for a band register's clock-to-output and wire, which do not get faster with the clock. At 800 ps the 1.125 GHz limiting path (``scan_in[0]`` to an SI pin of ``u_host_port_ctrl``, +18.6 ps) would fall to about -35 ps, and the reset fan-out from ``rst_core_n`` would lose about 53 ps.
     - serious
     - Every budget at the partition pins is the top's side as measured on revision A's top (``make top-side-delays``), with 5% added. The scan inputs get a second setup cycle in functional mode and keep their hold check, on the proof of ``make scan-inputs-part``. The reset fan-out, about 120 ps short against the measured 378.9 ps outside, gets the last stage of the band's reset pipeline inside the partition (``grade/1250_rtl.patch``), which keeps the stage count. The grade's own top (run ``grade_top_second``) then took more than A's on ``rx_*`` (hold buffers for the fast corner) and ``spine_req_*``, so those two budgets were measured again on it (470 and 370 ps).
     - the path lists by class at placement (``make paths-placed-part-1250``) and at sign-off (``make paths-part-1250``), ``make scan-inputs-part-1250``, the bench runs of the grade, flat timing of the grade, and ``make top-side-delays-1250`` on the grade's top against the budgets (runs ``grade_fifth_route`` and the top built on it)
   * - G2
     - A locked pending row ``*`` would have let a regression of A, B or C from the constraints' new grade files be listed while ``lock`` passed, and a grade that misses could never be released.
     - serious
     - The locked rows name only the grade's two configurations and own keys ending in ``_1250``. If the grade is not met, the release run judges A, B and C with ``--release`` and the grade without it, and the README says that the grade is not signed off.
     - ``signoff lock``, the release run's summary, and ``make checksums`` on A, B and C (runs ``release_1_2`` and ``release_1_3``: the grade was met, and all eight configurations passed with ``--release``)
   * - G3
     - The grade's design files hold its bench runs and run time and are made by the project, so a run could be dropped without the lock seeing it.
     - minor
     - ``make grade-designs`` writes them from the grade's tree and fails unless their bench section equals revision C's apart from the folder. Only the clock periods and the flow entries change.
     - ``make grade-designs``, and its bad input (``make grade-designs-bad``)
   * - F1
     - A flavour swap of a trunk repeater is a step of 6.0 to 13.6 ps at SS, larger than the 3 ps threshold of the first trim rule. ``u_part3`` at -3.1 ps would have gone to +2.9 or +5.1 ps and back, a partition at -3.5 ps could have reached +10.1 ps after an RVT swap, and an RVT ``BUFx16f`` passes the 60 ps clock-pin slew at TT from about 83 fF.
     - serious
     - LVT only, each repeater once. Every swap is timed alone at SS and at FF on the whole block as the clock report times it, one corner a session, a greedy choice on the sum lowers the largest offset of both corners, and the chosen swaps are timed together and applied only if they lower it. On the routed top of grade_top_first the trim read 9.3 ps before and 5.9 ps after two swaps.
     - ``make clock-top-1250`` at every corner, with its 10 ps trunk and 60 ps slew limits
   * - F2
     - The 378.9 ps of ``rst_core_n`` was measured from the band stage beside the partition, which the reset patch no longer uses. The pin is now fed from the stage one partition pitch (85.968 um) further west.
     - minor
     - The budget is 450 ps, one pitch of wire above the measured figure, and leaves 323 ps to the one flop behind the pin. The top side is measured again on the grade's top.
     - ``make top-side-delays-1250`` on the grade's top, and flat timing of the grade
   * - F3
     - The plan's table gave the scan ports 40% in shift mode, where the constraints give ``scan_in`` 60%. ``u_part0/scan_in`` comes from the top's port and arrives at 6,093.6 ps, past the partition's 6,000 ps.
     - minor
     - The table states 60% and 40%, and the exception of ``u_part0`` with the 3,906 ps that it leaves inside.
     - flat timing of the grade in shift mode
   * - F4
     - ``scan_en`` and ``test_mode`` keep 40% of the period, although the top's trees to them take 839.4 and 576.1 ps.
     - minor
     - The plan states the exception: both are held by case analysis in every mode, so no check ends at their pins.
     - the case analysis of both modes as read by sign-off (``sdc`` and ``constrained``)
   * - F5
     - The position loop's 80 ps was listed but never checked, so a layout with +50 ps would have passed every target.
     - minor
     - ``make paths-part`` fails when the loop has less than a tenth of the core period, at every revision and grade, and ``make paths-part-bad`` shows it failing on nine tenths.
     - ``make paths-part-1250``, ``make paths-part-bad``
   * - F6
     - After the reset patch the class ``reset fan-out`` started at ``rst_core_n``, which reaches one flop, and the table clear's long path would have been hidden among the register paths.
     - minor
     - The class starts at the partition's reset stage where there is one.
     - ``make paths-part-1250``, whose reset class lists the table clear's paths
