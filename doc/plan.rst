Plan
====

The OSU frame delineator and demapper is ``osudm_top``, which holds eight identical copies of the partition ``osudm_part`` in one row. Each partition serves one line port. It takes the framer's ODU words, removes the ODU and OPU overhead, finds the 192-byte OSU frames, checks each header, looks the connection up and hands the realigned payload to the cross-connect. The top holds the AXI4-Lite slave, the spine that carries host accesses to the partitions, alarm and interrupt collection, the control clock divider and the reset synchronizers. The kit is ASAP7. Synthesis is the ORFS flow, and the later stages are the project's Tcl scripts.

The behaviour at the ports and registers is given in the interface specification. This plan gives the architecture that implements it, with its floorplan, clocking and budgets. Every physical figure below is a target until a run measures it. Measured figures are added with the record of the run that produced them.

Levels and modules
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 22 26

   * - Level
     - Module
     - Placed
     - Cells (estimate)
     - Macros
   * - partition
     - ``osudm_part``
     - 8 times, identical, hardened once
     - 26,000
     - 6
   * - top
     - ``osudm_top``
     - once
     - 12,000 of its own
     - none of its own

The partition's units are named in `Partition data path`_. The top's units are the AXI4-Lite slave, the top registers, the spine and alarm stages, interrupt collection, the clock divider and the two reset synchronizers. SRAMs, the clock gate and the synchronizers each sit behind a wrapper module, so that the rest of the RTL names no kit cell.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 18 24

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_core``
     - top input port at the southwest corner
     - 888.8 ps (1.125 GHz)
     - both levels, port ``clk_core`` of every partition
   * - ``clk_ctrl``
     - ``clk_core`` through a clock gate in the top whose enable toggles in every core cycle
     - 1777.6 ps, high for 444.4 ps
     - the top's control logic, port ``clk_ctrl`` of every partition

The gate passes every second core pulse. Both clocks therefore share one root and rise together on every second core edge, and the paths between them are timed as synchronous paths with no synchronizer. The top's constraints define ``clk_ctrl`` as a generated clock with ``-edges {1 2 5}``, which gives the 444.4 ps high phase that ``-divide_by 2`` would misstate. The partition's constraints define it on its port with the same period and a waveform of ``{0 444.4}``.

Because neither reset alone clears the divider's toggle, ``clk_ctrl`` keeps running, in the same phase, through a reset of one domain. In the first core cycle in which both synchronized resets are low, the toggle is cleared once. ``clk_ctrl`` then rises on the second core edge after that cycle and on every second one after it. The top drives ``ctrl_phase``, a registered ``clk_core`` output that is high in each core cycle ending on a ``clk_ctrl`` rising edge, so that the AXI4-Lite master can run its control logic in the same phase.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``scan_en`` and ``test_mode`` low. Both clocks as above.
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high. The gate is held open. ``clk_ctrl`` then equals ``clk_core``, and both run at the 10 ns shift clock (100 MHz).

The constraints are in ps and fF, one SDC for each mode and level.

Partition data path
-------------------

The input link carries at most one 24-byte word per cycle, with its row, column and frame start tags. Because the rows follow each other with no gap, the 16 overhead columns of a row fall anywhere in a word, and a word holds 8 to 24 payload bytes. The pipeline advances in every cycle whether or not ``rx_valid`` is high. An idle cycle enters as a word with no payload bytes.

The edges below are counted from the edge that samples a word at the pins (edge 0). For the lookup they are counted from the header-completing word.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Edge
     - Unit
     - Work
   * - 0
     - ``rx_register``
     - input port register, placed at the south edge
   * - 1 to 2
     - ``compactor``
     - overhead lane mask and select codes from the tags at 1, then byte select network 1 (24 lanes of 24:1) gives the packed bytes and their count at 2
   * - 3
     - ``aligner``
     - byte select network 2 appends the packed bytes to a 48-byte window at the write offset. The offset loop, ``offset = (offset + count) mod 24``, closes in one cycle and fans out to the selects of all 24 lanes.
   * - 4 to 5
     - ``delineator``
     - header window select at the candidate or frame position at 4, then the CRC-16 check, label and sequence extraction, and the macro address registered at 5
   * - 6
     - ``lookup``, ``sequence_check``, ``counters``
     - configuration, state and counter macros read at the label's row
   * - 7
     - ``lookup``, ``sequence_check``
     - the configuration and state outputs feed the enable check and the sequence compare directly, and the flags and the new state row are registered
   * - 8
     - ``sequence_check``, ``counters``, ``tx_register``
     - state row written, counter row (held in a flop at 7) incremented, and the frame's first payload word loaded into the output port register with its tags
   * - 9
     - ``counters``
     - counter row written
   * - from 4
     - ``realigner``
     - byte select network 3 takes the payload from the aligner's window as soon as 24 payload bytes are present there, and puts payload byte 0 in lane 0. A short queue holds the frame's words until its flags are registered.

In HUNT one candidate header is checked in each stream word, and the checks are pipelined. A failed candidate moves the next one 25 bytes on. Since 25 and 192 have no common factor, the candidates visit all 192 frame positions within 192 checks. The last of them starts at most 191 x 25 = 4,775 bytes after the first and ends at byte 4,782, so a hunt from any start finds a header within 4,800 stream bytes, which is 200 stream words of 24 bytes. At full rate those bytes cross at most two rows' overhead (32 bytes), so the input delivers them in at most 203 words (180 ns). The next header, 192 bytes or eight stream words later, is checked in PRESYNC, and its frame is the first one delivered.

A frame leaves as eight output words. At full load the input carries 3,808 payload bytes in every 3,824 columns, and the partition delivers 3,808/3,824 x 24 = 23.90 stream bytes per cycle. That is 0.1245 OSU frames per cycle, one frame every 8.03 cycles, and 215.1 Gb/s of payload stream at 1.125 GHz. No input word is ever refused. The specification's throughput goal is at least 23.8 bytes per cycle.

Latency
-------

The latency rule of the interface specification (section Latency) counts cycles at the pins, from the header-completing word in cycle *h* to the first payload word on ``tx_*`` in cycle *t*, and leaves out the cycles with ``rx_valid`` low between *h* and the payload-completing word in cycle *p*. Cycles with ``rx_valid`` low after *p* are counted.

The header path sets the latency at full rate. The header-completing word is sampled at edge 0 and its flags are registered at edge 7, so the first payload word is loaded into ``tx_register`` at edge 8 at the earliest and is on ``tx_*`` in cycle *h* + 9.

The payload path starts later. Payload byte 23 is 24 bytes after header byte 7, which puts *p* at least one word after *h*, and at most two valid words after it, because a word that carries overhead still holds 8 payload bytes. The payload-completing word's packed bytes are registered at edge *p* - *h* + 2 and written into the aligner's window at edge *p* - *h* + 3. Network 3 takes the first payload word from the window and registers it at edge *p* - *h* + 4, and the word is written into the queue at edge *p* - *h* + 5. The queue releases it once its frame's flags are registered, so it is loaded into ``tx_register`` at edge max(8, *p* - *h* + 6), and *t* = max(*h* + 9, *p* + 7).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Header path (word in cycle *h*)
     - Payload path (full rate, *p* = *h* + 2)
   * - 0
     - ``rx_register``
     -
   * - 1
     - ``compactor`` select codes
     -
   * - 2
     - packed bytes registered
     - ``rx_register``
   * - 3
     - ``aligner`` window written
     - ``compactor`` select codes
   * - 4
     - header window select
     - packed bytes registered
   * - 5
     - CRC check, macro address registered
     - ``aligner`` window written
   * - 6
     - macros read
     - network 3, first payload word registered
   * - 7
     - flags registered
     - first payload word written into the queue
   * - 8
     - ``tx_register`` loaded
     - ``tx_register`` loaded

At full rate with *p* = *h* + 2 both paths reach ``tx_register`` at edge 8, and the payload word does not wait in the queue. With *p* = *h* + 1 the word is in the queue from edge 6 and waits there for the flags. When idle cycles fall between *h* and *p* so that *p* is later than *h* + 2, the word is loaded at edge *p* - *h* + 6 and is on ``tx_*`` in cycle *p* + 7. The rule leaves out every idle cycle between *h* and *p*, so the counted latency of such a stream is 7 plus the number of valid words after *h* up to *p*, which is 8 or 9. Idle cycles after *p* add nothing, since the pipeline advances in every cycle. The worst case is therefore 9 cycles against the specification's 13, a margin of 4 cycles. A pipeline that advanced only on valid words would add each idle cycle after *p* to the latency, and the rule counts them so that the testbench sees such a fault.

Memories
--------

The sizing parameter is ``CONNECTIONS``, which is 512. Each table has ``CONNECTIONS``/256 banks of 256 rows, selected by the label bits above bit 7. At 512 that gives six macros per partition and 48 in the block. The outline, the macro columns, the power grid and the IR budget below hold for 512 alone, and any other value reopens them. Throughput does not depend on the parameter.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Macro
     - Per partition
     - Row
     - Datapath use per frame
   * - ``fakeram7_256x32``
     - 2
     - configuration
     - read at 6
   * - ``fakeram7_256x34``
     - 2
     - state, with the spare bit
     - read at 6, written at 8
   * - ``fakeram_256x64``
     - 2
     - block and sequence error counters
     - read at 6, written at 9

The macros are single-port. Their only timing view is typical, with 218 ps from clock to output and 50 ps of setup and hold, and sign-off derates it by 10% (240 ps and 55 ps). Every macro input comes from a flop beside the macro. The configuration and state outputs feed the check logic of edge 7 directly, which leaves 888.8 - 1.1 x 218 - 27 = 622 ps of the period, after the derated access and the setup uncertainty, for the wire from the macro, the enable check or sequence compare, and the capture flop's setup. The counter outputs go to a flop first and are incremented in the next cycle.

The datapath uses the configuration table in one cycle per frame (edge 6), the state table in three (edges 6 to 8) and the counter table in four (edges 6 to 9). Frames of one partition are at least eight cycles apart, because 192 stream bytes take at least eight input words. A host read-modify-write reads a row at one edge and writes it two edges later, since its write data passes through the flop beside the macro. The host port watches the frame in the delineator's edge-4 register and starts an operation on a table only when no frame's read-modify-write of that table is in flight. A read-modify-write that a newly announced frame would cross is abandoned before its write and started again. The Murphi models derive the longest wait from this schedule: the read comes at most 8 cycles and the last write at most 10 cycles after the request reaches the core side. A host read-modify-write and a frame's read-modify-write of one table never overlap, and a row with a write pending is never read.

A host write of a configuration row reads the old row and writes the new one in one operation. It clears the state row's spare bit in the same operation only when ``enable`` goes from 0 to 1. Every datapath write-back keeps the spare bit. A counter snapshot reads and clears the whole 64-bit row in one operation, so no frame is lost or counted twice.

After a core reset each partition writes zero to every row of its six macros, one row per cycle in all six at once, for 256 cycles (228 ns). Input words are ignored and host operations wait until it ends. Each connection then starts disabled with a known state row.

The ordering of host and datapath accesses is checked by two Murphi models run by ``make model``. One models the host's messages from the slave to the tables, and the other the table pipeline cycle by cycle with the schedule above.

Control path
------------

The AXI4-Lite slave and the top registers run on ``clk_ctrl``. A transfer to a partition enters the spine. The request bus (address, write data and a valid for each partition) runs east along the south band with one register stage at each partition and reaches partition *k* after *k* + 1 control cycles. The response chain runs west through the same number of stages, each OR-ing in its partition's response, which is all zero when the partition gives none. Only one transfer is outstanding at a time.

In the partition the host port takes the request on ``clk_ctrl`` and passes it to ``clk_core`` by a four-phase level handshake (request, acknowledge). The request flop launches on a control edge and is captured by the next core edge, and the acknowledge flop launches on a core edge and is captured by the next control edge. Both paths are timed against one core period. The core side arbitrates the macro ports with the datapath and executes the operation.

A transfer to partition 7 spends 16 control cycles on the spine, at most five control cycles waiting for its table, and the handshake and the operation. After a core reset it can also wait for the table clear, 256 core cycles (128 control cycles).

Each partition registers its two alarm levels on ``clk_ctrl``. They travel west through one register stage for each partition in the south band to the interrupt status registers in the west region, whose masked OR, registered, drives ``irq``.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are asserted low and asynchronously at the top pins. Each passes through a two-flop synchronizer in its own domain that has no asynchronous clear, so it both asserts and releases on a clock edge. Every flop downstream uses the synchronized level, and every flop outside the synchronizers has a synchronous reset or none, since no ASAP7 scan flop has an asynchronous one. Each synchronized reset then reaches partition *k* through *k* + 1 register stages in the south band.

The minimum length of each reset at the pin is 32 ``clk_core`` cycles (28.4 ns) for ``rst_core_n`` and 16 ``clk_ctrl`` cycles (28.4 ns) for ``rst_ctrl_n``. A core reset must outlast the spine's round trip to partition 7, which is 8 request and 8 response stages of two core cycles each, so that no request or response of a transfer ended with SLVERR is still on the spine when the reset ends. The Murphi message model fails with 23 core cycles and passes with 24. A control reset must last until the reset has travelled along the band and cleared every request and response of the transfer that it cuts, which needs 7 control cycles in the same model. The lengths of 32 and 16 cycles leave a margin over both and over the synchronizers, and cover the three cycles that every synchronous register needs.

The release reaches partition *k*'s pin 3 + *k* core cycles after the cycle in which ``rst_core_n`` rises at the top pin, or 4 + *k* when the synchronizer's first flop resolves late. The table clear then takes 256 cycles. Partition 7 accepts input words from 266 or 267 cycles after the release, and ``STATUS`` bit 2 tells the host when each partition is ready.

Scan
----

``osudm_part`` has ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` in its RTL, with the outputs tied low until insertion. After the floorplan the project's odb script replaces the flops with ``SDFH`` scan flops, and after global placement it stitches eight chains by location. A lockup latch, open while the clock is low, ends each chain at ``scan_out``. The top has the same ports. Top chain *k* runs from ``scan_in[k]`` through chain *k* of partitions 0 to 7 in row order, and then from partition 7's ``scan_out[k]`` through the top's own segment *k* and its lockup latch to ``scan_out[k]``. The reset synchronizers are not scanned and are bypassed when ``test_mode`` is high. Scan shifts at 100 MHz.

Partition floorplan
-------------------

The outline is a tall rectangle of 1:2 at a starting utilization of 46%, counting cells and macros over the core. It is fixed from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um2)
     - Basis
   * - configuration macros
     - 702
     - 2 x 8.36 x 42 um
   * - state macros
     - 750
     - 2 x 8.93 x 42 um
   * - counter macros
     - 1,404
     - 2 x 16.72 x 42 um
   * - macros
     - 2,857
     -
   * - standard cells
     - 3,900
     - 26,000 cells at 0.15 um2 on average (estimate)
   * - cells and macros
     - 6,757
     -
   * - core at 46%
     - 14,689
     - 6,757 / 0.46
   * - core at 1:2
     - 85.7 x 171.4 um
     -
   * - outline (target)
     - 86 x 172 um, 14,792 um2
     - 45.7% utilization
   * - first synthesis (measured)
     - 5,214.9 um2
     - 19,458 cells with the six macros, 2,358 um2 of standard cells
   * - outline (fixed)
     - 75.6 x 151.2 um, 11,431 um2
     - 5,214.9 / 0.46, rounded to whole sites, rows and tracks

The outline was fixed from the first synthesis of the partition RTL (runs/part_trial_place.rst). The cells came out at 19,458 against the estimate of 26,000 and at 0.12 um2 each on average, so the core is smaller than the target above. The planned size is corrected from that synthesis to 19,500 cells for the partition and 2,850 for the top's own logic (2,817 measured), and the sign-off limits count twice that, 39,000 and 5,700 cells. The die area is a goal at each level, at most 11,472 um2 for the partition (75.6 x 151.74 um) and 120,506 um2 for the top (717.552 x 167.94 um). ``CONNECTIONS`` stays at 512. It sets the number of macros and a few cells of bank decode, not the logic, so no value from 256 to 1,024 brings the cell count nearer the estimate, and the outline, columns and grid are drawn for 512. With the fixed outline the columns end 151.2 - 126 = 25.2 um above the south edge, which leaves the compactor and aligner a full-width band of 1,905 um2.

The six macros stand in two columns flush with the west and east edges, each stacked down from the north edge. The counter macro is at the top, the state macro below it and the configuration macro lowest. Three 42 um macros take 126 um, so the columns end 172 - 126 = 46 um above the south edge. Measured from the south edge, the counter macros span 130 to 172 um, the state macros 88 to 130 um and the configuration macros 46 to 88 um.

The kit's macros have their signal pins on the west edge. Bank 0 is in the west column, mirrored so that its pins face east, and bank 1 is in the east column with its pins facing west. Each macro keeps a channel of at least 4 um on its pin side for hold buffers, and a soft blockage between the macro and the core edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Region
     - Size
     - Content
   * - south region, full width
     - 86 x 46 um (3,956 um2)
     - ``rx_register``, ``compactor`` and ``aligner``, about 1,000 um2 of cells beside the wiring of networks 1 and 2
   * - between the configuration and state macros
     - 68 to 69 um wide, 84 um tall
     - ``delineator``, ``lookup``, ``sequence_check``
   * - between the counter macros, at the north edge
     - 52.6 um wide, 42 um tall
     - ``counters``, ``realigner``, its queue and ``tx_register``

The three byte select networks make the partition wire-bound. The compactor and aligner get the full width of the south region for that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 46 16 24

   * - Edge
     - Pins
     - Count
     - Place
   * - south
     - ``rx_valid``, ``rx_sof``, ``rx_row``, ``rx_col``, ``rx_data``
     - 208
     - middle, in bit-plane order
   * - south
     - ``clk_core``, ``clk_ctrl``
     - 2
     - middle
   * - south
     - ``spine_req_*`` (46), ``spine_rsp_*`` (34), ``alarm`` (2), resets (2), scan (18)
     - 102
     - the two ends
   * - north
     - ``tx_*``
     - 218
     - in bit-plane order

Bit-plane order puts bit *b* of all 24 byte lanes side by side, so that each 24-lane byte select stays within one eighth of the width (10.75 um). The pins are on M5, whose 48 nm pitch gives 1,791 tracks across 86 um. The south edge uses 17% of them and the north edge 12%. The partition routes on M1 to M6 and its supply pins are its M6 straps.

Top floorplan
-------------

The top is a wide rectangle with the eight partitions in one row and 10 um channels between them, within the specification's 12 um. A west region of about 35 um holds the AXI4-Lite slave, the registers, interrupt collection, the divider and the synchronizers. A south band about 10 um tall runs the full width under the partitions and holds the clock trunks, the spine and alarm stages, the reset pipelines and the ``rx_*`` port buffers. A north strip about 5 um tall holds the ``tx_*`` port buffers.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Dimension
     - Sum
     - Target
   * - width
     - 35 + 8 x 86 + 7 x 10 = 793 um
     - about 800 um with the edge margins
   * - height
     - 10 + 172 + 5 = 187 um
     - about 190 um

With the partition's fixed outline of 75.6 x 151.74 um, the top's die is 717.552 x 167.94 um. Partition *k* stands at x = 34.992 + 85.968 *k* um and y = 10.8 um, so the channels are 10.368 um wide, on the 0.432 um grid of sites and M5 tracks. The south band is 10.5 um tall and the north strip 5.1 um.

The framer abuts the south edge and the cross-connect the north edge. ``rx_*`` pins of partition *k* are on the south edge under it (1,664 in all), and ``tx_*`` pins on the north edge above it (1,744). ``clk_core`` enters at the southwest corner. ``axi_*`` (118 pins), ``irq``, ``ctrl_phase``, the resets and the scan ports (18) are on the west edge. The top routes up to M7 and adds M7 straps over the partitions, joined to their M6 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget (target)
     - ``clk_core``
     - ``clk_ctrl``
   * - top trunk, port to every partition clock pin
     - 250 ps, balanced within 25 ps
     - 250 ps with the divider, within 10 ps of the core trunk at each partition
   * - partition tree, pin to registers and macros
     - 300 ps
     - 300 ps, within 20 ps of the core tree's latency
   * - top's own registers
     - on a delayed branch that matches the partitions' register arrival
     - the same
   * - insertion
     - 550 ps
     - 550 ps
   * - cap on insertion (specification's)
     - 595 ps, 45 ps above the target
     - 714 ps, 164 ps above the target
   * - skew across the whole block (specification's)
     - 100 ps
     - 100 ps

Each trunk runs east along the south band from the southwest corner as a binary tree whose branch points lie midway between the partition clock pins they serve, so every pin sees the same wire and buffers. Repeaters (SLVT ``BUFx16f``) split each branch into equal runs of at most 100 um. The top's own registers hang from the nearest trunk leaf behind a tap buffer of their own, and a chain of delay buffers ahead of each tap brings them to the partitions' register arrival.

Every layout stage is meant to give the same database from the same inputs at its pinned thread count, so that a run's figures can be traced to a database by its checksum (``make checksums``). The top's tree stage runs no ``optimize_mirroring``: after that stage's edits it mirrored 6,165 cells in run release_1_0 and 6,169 in a second run from the same placement, and the top's layout then differed between runs. Without it two runs from the same partition views gave the same database at every stage (runs/eco_second.rst).

Because the partitions' trees are identical, the top balances its trunks to the partition clock pins and its own registers to the partitions' registers. The whole block then has one mean arrival, from which the port budgets are counted. Of the 100 ps of skew, the targets give 25 ps to the trunks and 75 ps to a partition's tree and the top's delayed branch. A partition's core and control registers differ by at most 30 ps in mean arrival (10 ps on the trunks and 20 ps in the tree).

Paths between the two clocks inside a partition start on one trunk and end on the other. The 5% derates of both trunks, about 40 ps at SS for trunks of about 400 ps, and the 10 ps by which the trunks may differ are invisible to the partition alone. Its constraints therefore give these paths 50 ps more uncertainty, 77 ps for setup and 58 ps for hold. The partition's flow also builds, calibrates and repairs its trees with its clock pins driven by the trunk's ``BUFx16f``, while its sign-off constraints keep the ``BUFx2`` of every port. With the ``BUFx2`` the core tree reads 58 ps later at SS and the control tree 4 ps later. In top_second_route the control tree had been calibrated that way, and flat timing found hold misses of up to 27 ps on paths from ``clk_core`` to ``clk_ctrl`` registers in every partition.

Clock nets have double spacing on M5 and M6 at the layers' minimum width. At the top they are routed from M5 up, so the trunks run east on M6 (about 12 ohm/um) under that rule. On M4, where the router had put them in top_second_route, they had 20 ohm/um and no rule, and each 100 um stage took about 45 ps at SS. The width tables of both layers allow no width between the minimum and five times it, and a doubled width broke the deck's M5.W.3 rule (runs/part_full.rst). Each SRAM clock pin is driven by a buffer of its own, fed from the second level of the core tree. The pin's 25 fF and the branch out to the macro edge make that leaf slower than a register leaf, so starting it two levels up brings the SRAM clock to the registers' mean arrival. Hung on a register leaf, the SRAM clock arrived about 50 ps late at SS, and the macros' 50 ps hold time then needed thousands of hold buffers on their inputs. Hold repair in the partition leaves 18 ps, because extracted hold at FF came out up to 6 ps worse than the placement estimate, and a block's hold has been read 4 to 6 ps worse in flat timing than alone.

Power
-----

The partition grid has M1 rails, M2 followpins and M5 and M6 straps, and the macros' M4 supply pins are reached from M5. The top adds M7 straps over the partitions, joined to their M6 straps. The top's M5 straps stop 0.27 um short of a partition, half the rows' distance from it, so that they reach the outer rail of the last row. In top_second_route they stopped at that rail, which was then fed only from the channels and dropped 2.98% of VDD halfway between them. The specification's static IR drop limit of 3% per rail is shared between the levels, because their drops add. The partition gets 2% and the top 1%. At the typical corner's 0.7 V that is 14 mV and 7 mV.

The drop is computed with the specification's macro power, 6 mW for each ``fakeram_256x64`` and 3 mW for each other macro, which is 24 mW per partition and 192 mW for the block. The logic's power is taken from the workload run on each level's final netlist.

Port budgets
------------

Port delays count from the block's mean clock arrival at the registers. A partition budget is the top's budget at its port, where the path has one, plus the top's side of the path as measured on revision A's routed top by ``make top-side-delays``, with 5% added and rounded up to 10 ps. The measurement is the latest arrival at any partition's pin from the mean arrival at SS with OCV, or for an output the time from the pin to the capturing register and its setup. It counts the top's side with the partitions' timing views, as the top's sign-off does. The control clock's band ports keep 40% of that clock's period, well above the top's side of those paths. The figures below are those of run ``budgets_1125``.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 16 18 22

   * - Interface
     - Clock
     - At the top
     - Top's side
     - At the partition
     - Left inside
   * - framer, ``rx_*``
     - ``clk_core``
     - 355 ps input
     - 115.8 ps
     - 480 ps input
     - 888.8 - 480 - 27 = 381.8 ps to ``rx_register``
   * - cross-connect, ``tx_*``
     - ``clk_core``
     - 445 ps output
     - 40.7 ps
     - 490 ps output
     - 888.8 - 490 - 27 = 371.8 ps from ``tx_register``
   * - AXI4-Lite, ``axi_*``
     - ``clk_ctrl``
     - 800 ps each way
     -
     -
     - 1777.6 - 800 - 27 = 950.6 ps
   * - ``irq``
     - ``clk_ctrl``
     - 800 ps output
     -
     -
     - 950.6 ps
   * - core reset ``rst_core_n``, and ``scan_in*`` and ``scan_out*`` in functional mode
     - ``clk_core``
     -
     - 378.9 ps
     - 400 ps input
     - 888.8 - 400 - 27 = 461.8 ps to the reset fan-out
   * - ``rst_ctrl_n``, ``spine_req_*``
     - ``clk_ctrl``
     -
     - 232.2 and 316.7 ps
     - 40% of the period, 711 ps input
     - 1777.6 - 711 - 27 = 1039.6 ps
   * - ``spine_rsp_*``, ``alarm``
     - ``clk_ctrl``
     -
     - 130.3 and 262.7 ps, and hold up to 25.3 and 16.8 ps after the mean arrival at FF
     - 711 ps output, hold from 30 ps after the mean arrival
     - 1039.6 ps
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     -
     -
     - 40% of the period, 355.5 ps input
     - held by case analysis in every mode

Revision A's partition was laid out under the first budgets of this plan, in which the top's buffer and wire took 40 ps at the links, every band port had 40% of its clock's period and the responses' hold was checked at the mean arrival. Its layout stages keep those constraints, so that the flow rebuilds the same database on which the ECOs start. The partitions of revisions A, B and C are signed off and handed over with the budgets above, and ``make top-side-delays`` fails where a top's side passes them.

Every top port is timed with ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

Timing margins
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup uncertainty, 8 ps of hold uncertainty and 5% OCV derates, early and late, on cells and nets. The macros, which have only a typical view, are derated by 10%. After global placement, with scan flops, the clock gate, OCV and uncertainty in place, the worst setup slack at SS is to be no worse than -44 ps (5% of the period), leaving the rest to the clock tree and routing repair. SLVT cells may be at most 35% of the cells.

ECO provisions
--------------

ECO 1 lowers the failure count that returns SYNC to HUNT from eight to three, and reloads the frame position on loss of sync with the failed header's position plus one instead of 0. That reload is in the position loop that drives the selects of network 3, so the base design keeps 10% of the period (88.9 ps) of setup slack on that loop. The estimate of two new flops did not hold: the failure count shrinks from three bits to two, and the reloaded address and position are formed from the candidate's own registers, so ECO 1 removes one flop and adds none (design review E9). Its removed flop leaves its scan chain one shorter, and any flop that a later ECO adds joins the nearest clock leaf and scan chain.

ECO 2 changes only the datapath's sequence decision and the spare bit's write-back value. On the first frame after a connection's enable bit is set, a sequence jump to zero counts as a restart, not an error.

Each ECO is a script on the routed partition, with its RTL change as a patch that ``make`` applies to a copy. It adds or moves at most 300 cells per partition, is proved equivalent to its changed RTL, has its own sign-off configuration with the same limits, and is followed by a new run of the top on the changed partition.

Speed grade 1.25 GHz
--------------------

The 1.25 GHz grade implements revision C's function again from synthesis, in the partition and top outlines above. Its levels are ``osudm_part_1250`` and ``osudm_top_1250``. The RTL is the frozen RTL with both ECO patches (``make eco-rtl-C``), and ``make grade-designs`` writes the grade's design files from revision C's with only the clock periods and the flow entries changed, so the bench section, its runs and its run time are revision C's. The flow settings of the grade (``flow/osudm_*_1250``) include the base ones, and its constraints (``constraints/grade_1250``) set the grade's periods and budgets ahead of the same mode constraints. ``make TARGET-1250`` runs any flow or check target on the grade's builds. Revisions A, B and C keep their layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Clock
     - Period
     - Note
   * - ``clk_core``
     - 800 ps (1.25 GHz)
     - at full load 23.90 stream bytes per cycle, 239 Gb/s of payload stream per partition
   * - ``clk_ctrl``
     - 1600 ps, high for 400 ps
     - the core clock divided by two at the top, as at 1.125 GHz
   * - scan shift
     - 10 ns on both clocks
     - as at 1.125 GHz

Setup is timed at SS with 5% OCV and 27 ps of uncertainty, hold at SS and FF with 8 ps. The outline, the macro columns, the pins, the power grid, the layers, the IR split and the cell ceilings are those of the 1.125 GHz grade. The macro power for the drop scales with the clock to 6.67 mW per ``fakeram_256x64`` and 3.34 mW per other macro.

Port budgets
~~~~~~~~~~~~

The framer and the cross-connect close at the same grade and keep their shares of the cycle, so the top's budgets scale by 0.9. Every core-clock budget at the partition pins is the top's side of the path as measured on a routed top by ``make top-side-delays``, with 5% added and rounded up to 10 ps: on revision A's top first, and for ``rx_*`` on the grade's own top of run ``grade_top_second``, whose side came out longer than A's (below). The control clock's band ports keep 40% of its period, as at 1.125 GHz. The measurement is the latest arrival at any partition's pin from the block's mean clock arrival at SS with OCV, or for an output the time from the pin to the capturing register and its setup. It counts the top's side with the partitions' timing views, as the top's sign-off does, since a flat session gives the wire into a partition pin no delay.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 18 22

   * - Interface
     - Clock
     - At the top
     - At the partition
     - Left inside
   * - framer, ``rx_*``
     - ``clk_core``
     - 320 ps input
     - 320 + 141.7 measured on the grade's top, 470 ps input
     - 800 - 470 - 27 = 303 ps to ``rx_register``
   * - cross-connect, ``tx_*``
     - ``clk_core``
     - 400 ps output
     - 400 + 40.7 measured, 450 ps output
     - 800 - 450 - 27 = 323 ps from ``tx_register``
   * - AXI4-Lite and ``irq``
     - ``clk_ctrl``
     - 720 ps each way
     -
     - 1600 - 720 - 27 = 853 ps
   * - reset ``rst_core_n``
     - ``clk_core``
     -
     - 378.9 measured, 450 ps input
     - 800 - 450 - 27 = 323 ps to the partition's reset stage
   * - ``rst_ctrl_n``, ``spine_req_*``
     - ``clk_ctrl``
     -
     - 40% of the period, 640 ps input (316.7 to 388.2 measured)
     - 1600 - 640 - 27 = 933 ps
   * - ``spine_rsp_*``, ``alarm``
     - ``clk_ctrl``
     -
     - 40% of the period, 640 ps output (up to 262.7 measured), hold from -50 ps
     - 1600 - 640 - 27 = 933 ps
   * - ``scan_in*`` in functional mode
     - ``clk_core``
     -
     - 450 ps input, setup on a second cycle
     - the capturing clock's second cycle
   * - ``scan_en``, ``test_mode``
     - ``clk_core``
     -
     - 40% of the period, as at 1.125 GHz
     - held by case analysis in both modes
   * - scan ports in shift mode
     - shift clock
     -
     - ``scan_in`` 60% and ``scan_out`` 40% of 10 ns, as at 1.125 GHz
     - the rest

At 1.125 GHz the band ports had 40% of the period outside, and the top's side of those paths took more than that. A band path leaves a register in the top's south band, whose clock comes about 50 ps after the block's mean arrival, and passes a hold buffer or an inverter on its way to the pin, none of which gets faster with the clock (design review G1). On ``u_part6/rst_core_n`` the top's side takes 378.9 ps against the 355.5 ps that the partition assumed, and flat timing passed only on the partition's slack inside. On revision A's top the responses and alarms are captured up to 25.3 ps after the mean arrival at FF, so their hold check at the partition started at -30 ps, and at -50 ps since the grade's top of run ``grade_top_third`` took 38.2 ps. Flat timing of the grade's top checks each whole path against the period.

The grade's first routed tops took more than A's on two classes. From the ``rx_*`` ports to the partition pins the top of ``grade_top_second`` takes 141.7 ps at SS against A's 115.8 ps: four of the five cells on the worst bit are hold buffers, which the top adds where the partition's fast-corner hold arc asks for a later arrival than the port and its wire give. Its band stages drive ``spine_req_*`` from small cells across 1,600 ps of slack, 343.6 ps against A's 316.7 ps. Both budgets were derived again from that top (470 and 370 ps). The next top (run ``grade_top_third``) took 388.2 ps on ``spine_req_*`` from the same flow and captured the responses at FF up to 38.2 ps after the mean arrival: the top's flow does not time the control clock's band paths against the partition's share, since they have about 1,150 ps of slack, so their cells move by tens of ps from build to build. Those budgets therefore went back to 40% of the control period, 640 ps each way, which leaves the partition 933 ps inside where its paths from and to those pins take under 300 ps (grade_fifth_route), and the responses' hold at the partition starts 50 ps after the mean arrival. Inside the partition the ``rx_*`` paths are hold-bound as well: at 450 ps the worst had +15.6 ps at SS behind two hold cells while its own hold at FF had +64.8 ps, so the tighter setup window leaves hold repair room to take less.

The core reset's budget adds one partition pitch of wire to the measured figure, since after the reset patch below each partition is fed from the band stage one partition further west. ``scan_en`` and ``test_mode`` keep 40% of the period, although the top's buffer trees to them take 839.4 and 576.1 ps. Both are held by case analysis in every mode at both levels, so no check ends at their pins, and the shift clock of 10 ns covers their trees many times over. In shift mode ``u_part0/scan_in`` comes from the top's port rather than from a lockup latch and arrives 93.6 ps after the partition's 60%, which leaves 3,906 ps of the shift period inside and is checked by flat timing in shift mode.

A scan input leads only to SI pins, which the scan flops ignore while ``scan_en`` is low (``make scan-inputs-part``). In functional mode its setup check gets a second cycle of the capturing clock at the partition and its hold check stays on the first. Four scan inputs reach SI pins of ``clk_ctrl`` flops, and sign-off wants every crossing bounded, which a false path, as the top uses for the links between partitions, would not do. The reset fan-out from ``rst_core_n`` to every synchronously reset register is a path class of its own in the path lists. At placement its deepest path, through the table clear to the configuration macros' write data, takes about 514 ps inside the partition, which the measured 378.9 ps outside would leave about 120 ps short. The bench counts the reset release to the cycle, so no stage may be added. The last stage of the band's core reset pipeline therefore moves into the partition (``grade/1250_rtl.patch``). Partition *k*'s pin is fed from the band stage ahead of the one that fed it before, or from the synchronizer for partition 0, and a flop beside the pin drives the fan-out. The release reaches the logic on the same edge as in revision C, so the reset runs, the latency and the table clear are unchanged, and the fan-out has a full period less the flop's clock-to-output. The band stage that no longer feeds a partition keeps its register for the next stage and its own clear. The patch is applied by make to a copy of revision C's tree, and the grade's design files point at that copy, with a bench section equal to revision C's apart from the folder.

Datapath
~~~~~~~~

The position loop must keep 10% of the period, 80 ps, at SS. Networks 1 and 2 and the offset loop are wire-bound rather than deep, and network 3 is driven from the realigner's word index. The SRAM lookup of edge 7 has 800 - 240 - 27 = 533 ps after the derated clock-to-output of the configuration and state macros and the setup uncertainty, against 622 ps at 1.125 GHz. Its deepest cone is the sequence decision and ECO 2's spare-bit write-back into ``write_data_q[32]`` of both state macro wrappers, 13 cells from the state macro's ``rd_out``.

The grade is synthesized as at 1.125 GHz, with LVT and RVT and without the kit's adder map, and timing repair may use SLVT on the paths that need it. The SLVT share is held to 35% of the cells at each level and over the block (``make slvt-part-1250``, ``make slvt-top-1250``).

The spine's request and acknowledge flops cross between the clocks in one core period, 800 ps less the 77 ps of uncertainty between the two trees. The spine's band stages at the top run on ``clk_ctrl`` and have the whole control period.

Clock tree and trunks
~~~~~~~~~~~~~~~~~~~~~

The insertion caps stay at 595 ps on ``clk_core`` and 714 ps on ``clk_ctrl``, with 100 ps of skew in each domain. At 1.125 GHz the core insertion was 573.4 ps, of which about 360 ps is the trunk to the partition pins. The grade's partition tree is built as at 1.125 GHz, so the same trunk keeps the same margin.

Design review R10 allows 10 ps between the two trunks at each partition's clock pins, and the grade aims at 5 ps. At 1.125 GHz the core trunk's arrival fell by about 7 ps from partition 0 to partition 7 while the control trunk's stayed within 2 ps, so a single root offset cannot bring every partition within 5 ps. The grade's trunks are therefore built and balanced at the root as at 1.125 GHz, and then trimmed on the routed top by ``make trim-top``. A swap of a trunk repeater from SLVT to LVT in the same ``BUFx16f`` footprint keeps its outline and pins, so the routed wires and their parasitics stand. The offsets are timed as ``make clock-top`` times them, at the first cell behind each partition's clock pins with the partitions flat and their parasitics, in sta sessions of one corner each. Every repeater's swap is timed alone at SS and FF, a greedy choice on the sum of those changes lowers the largest offset over the partitions and both corners, and the chosen swaps are timed together and applied only if they lower it. A repeater is swapped at most once and never to RVT, whose slew at TT passes the 60 ps clock-pin limit from about 83 fF. A swap moves the offset at FF about half as far as at SS, while the offsets themselves are close at both corners, so the trim balances the two corners rather than zeroing either. On the routed top of run grade_top_first it read 9.3 ps before and 5.9 ps after two swaps, as predicted. Timed at the partition pins on the top's own views, as a first form of the trim did, the control trunk read about 8 ps earlier than the clock report reads it, and that trim pushed five partitions past 10 ps (runs/grade_top_first.rst).

Every figure of this section that a run measures is given with the run's record in ``runs/``.
