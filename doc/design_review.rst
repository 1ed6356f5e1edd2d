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
     - Network 3 takes the payload from the aligner's window and from the packed bytes entering it once 24 payload bytes are present. A short queue releases the first word when its flags are registered.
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
     - ``make clock-top``: the top's registers arrive within 15.7 ps (core) and 6.7 ps (control) of the partitions' registers at SS (runs/top_third_route.rst). ``make flat-timing`` passes every path between the top's registers and the partitions' pins but one, a spine response from partition 0 that misses hold by 2.5 ps at FF, launched by that run's early control tree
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
     - ``make clock-top``: missed by 2 ps, the trunks differ by up to 12.0 ps at SS and 5.8 ps at FF (runs/top_third_route.rst), against 16.5 ps at FF in top_second_route. The partition's trees differ by 10.8 ps (runs/part_eighth_route.rst). Paths between the domains inside a partition keep 50 ps more uncertainty for the trunks' derates and offset, and ``make flat-timing`` passes them, with +10.3 ps of hold at FF where top_second_route missed by 27.4 ps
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
