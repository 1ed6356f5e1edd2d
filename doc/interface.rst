Interface specification
=======================

The OSU frame delineator and demapper (``osudm_top``) takes eight ODU streams from the framer, one per line port, and hands the payload of every OSU frame of an enabled connection to the cross-connect. Each stream is served by one copy of the partition ``osudm_part``. The top holds the AXI4-Lite slave, the spine that carries host accesses to the partitions, and alarm and interrupt collection.

This document gives what is seen at the ports and registers. It is the reference for the RTL, the reference model in ``model/`` and the testbench. Numbers are decimal unless written as hexadecimal (``0x``). Bit 0 is the least significant bit.

The RTL is frozen at commit ``1708156``. A later change to it needs a reason from a report, a review or a failing test, named in its commit message.

Clocks and cycles
-----------------

``clk_core`` runs at 1.125 GHz (888.8 ps). ``clk_ctrl`` is ``clk_core`` divided by two inside the top. Both rise together on every second ``clk_core`` rising edge, and ``clk_ctrl`` is high for half a core period (444.4 ps) of its 1777.6 ps period. In this document a *cycle* is a ``clk_core`` cycle unless it is called a control cycle. A value driven on a port in cycle *n* is sampled by the rising edge that ends cycle *n*.

The output ``ctrl_phase`` is high in each core cycle that ends on a ``clk_ctrl`` rising edge. The AXI4-Lite master runs its own control clock in that phase, so the AXI4-Lite ports are sampled and driven on the ``clk_ctrl`` rising edges.

Ports of ``osudm_top``
----------------------

The line ports are packed vectors with one slice per partition. Slice *k* of each ``rx_`` and ``tx_`` port belongs to partition *k* (for example ``rx_data[192*k+191:192*k]`` and ``rx_col[12*k+11:12*k]``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 888.8 ps
   * - ``rst_core_n``
     - in
     - async
     - core-domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - async
     - control-domain reset, active low
   * - ``rx_valid[7:0]``
     - in
     - core
     - input word valid, one bit per partition
   * - ``rx_sof[7:0]``
     - in
     - core
     - the word holds row 0, column 0 of an ODU frame
   * - ``rx_row[15:0]``
     - in
     - core
     - row of lane 0 (0 to 3), two bits per partition
   * - ``rx_col[95:0]``
     - in
     - core
     - column of lane 0 (0 to 3823), twelve bits per partition
   * - ``rx_data[1535:0]``
     - in
     - core
     - 24 byte lanes per partition
   * - ``tx_valid[7:0]``
     - out
     - core
     - output word valid
   * - ``tx_sop[7:0]``
     - out
     - core
     - first word of an OSU frame's payload
   * - ``tx_eop[7:0]``
     - out
     - core
     - last word of an OSU frame's payload
   * - ``tx_bytes[39:0]``
     - out
     - core
     - valid bytes in the word (24 or 16), five bits per partition
   * - ``tx_conn[127:0]``
     - out
     - core
     - connection ID from the configuration row, sixteen bits per partition
   * - ``tx_error[15:0]``
     - out
     - core
     - error flags, two bits per partition
   * - ``tx_data[1535:0]``
     - out
     - core
     - 24 byte lanes per partition
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[17:0]``
     - in, out, in
     - control
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - control
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - control
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[17:0]``
     - in, out, in
     - control
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - control
     - AXI4-Lite read data
   * - ``irq``
     - out
     - control
     - interrupt, active high, registered
   * - ``ctrl_phase``
     - out
     - core
     - high in each core cycle that ends on a ``clk_ctrl`` rising edge, outside ``test_mode``
   * - ``scan_en``
     - in
     - scan
     - scan shift enable; held low in functional operation
   * - ``test_mode``
     - in
     - static
     - test mode: opens the control clock gate and bypasses the reset synchronizers; held low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan
     - eight scan chains

Ports of ``osudm_part``
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``, ``clk_ctrl``
     - in
     -
     - the two clocks, as at the top
   * - ``rst_core_n``
     - in
     - core
     - synchronous core-domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - control
     - synchronous control-domain reset, active low
   * - ``rx_valid``, ``rx_sof``, ``rx_row[1:0]``, ``rx_col[11:0]``, ``rx_data[191:0]``
     - in
     - core
     - input link, as at the top
   * - ``tx_valid``, ``tx_sop``, ``tx_eop``, ``tx_bytes[4:0]``, ``tx_conn[15:0]``, ``tx_error[1:0]``, ``tx_data[191:0]``
     - out
     - core
     - output link, as at the top
   * - ``spine_req_valid``
     - in
     - control
     - request for this partition, high for one control cycle
   * - ``spine_req_write``
     - in
     - control
     - 1 for a write, 0 for a read
   * - ``spine_req_addr[11:0]``
     - in
     - control
     - word address inside the partition
   * - ``spine_req_wdata[31:0]``
     - in
     - control
     - write data
   * - ``spine_rsp_valid``
     - out
     - control
     - response, high for one control cycle
   * - ``spine_rsp_error``
     - out
     - control
     - the address maps nothing
   * - ``spine_rsp_rdata[31:0]``
     - out
     - control
     - read data; zero for a write and while ``spine_rsp_valid`` is low
   * - ``alarm[1:0]``
     - out
     - control
     - alarm levels (see `Alarms and interrupts`_)
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan
     - as at the top; ``scan_out`` is driven low until scan insertion

``spine_rsp_valid``, ``spine_rsp_error`` and ``spine_rsp_rdata`` are all zero while no response is given, so that the top can OR the responses of the eight partitions.

Input link
----------

The framer sends one 24-byte word per cycle at most, with ``rx_valid`` high. There is no back pressure: every valid word is taken. While ``rx_valid`` is low the other ``rx_`` inputs are ignored.

Byte lane *i* of a word is ``rx_data[8*i+7:8*i]``, and lane 0 is the first byte in stream order. The ODU frame has 4 rows of 3,824 columns, numbered from 0. The rows follow each other without a gap in the word stream, so a word can hold the end of one row and the start of the next. ``rx_row`` and ``rx_col`` give the row and column of lane 0, and lane *i* is *i* columns further on, carried over into the next row (and from row 3 into row 0 of the next frame) past column 3,823.

``rx_sof`` is high on the word that holds row 0, column 0 of a frame in any lane.

Tag check
~~~~~~~~~

The partition checks the tags of every valid word against the word before it. A word has a tag error when ``rx_col`` is 3,824 or more, when its row and column are not those of the previous valid word advanced by 24 columns (with the carry described above), or when ``rx_sof`` differs from what the row and column give. The first word accepted after a core reset is checked only for the column range and ``rx_sof``. Each word with a tag error increments ``TAG_ERRORS`` and raises alarm 1. The word's own tags are used for compaction either way: lane *i* has column ``rx_col`` + *i*, less 3,824 where that sum is 3,824 or more, and is overhead where that column is below 16. A word with ``rx_col`` of 3,840 or more therefore has no overhead lane.

Compaction
~~~~~~~~~~

Columns 0 to 15 of every row are overhead (ODU overhead in columns 0 to 13, OPU overhead in columns 14 and 15). Columns 16 to 3,823 are payload. The partition removes the overhead bytes and keeps the payload bytes in order. The result is the *payload stream*: every payload byte of every row, one after another, with no gap across rows, frames or idle cycles. A word holds at most one run of overhead, so it gives 8 to 24 payload bytes.

The payload stream starts with byte 0 at the first payload byte accepted after a core reset (see `Resets`_). A stream byte's *position* is its index modulo 192.

OSU frames
----------

The payload stream is filled with OSU frames of 192 bytes, back to back. Each frame is an 8-byte header followed by 184 bytes of payload.

.. list-table:: OSU header
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Field
   * - 0
     - type; covered by the CRC and otherwise not used
   * - 1, 2
     - connection label, byte 1 most significant
   * - 3, 4
     - sequence number, byte 3 most significant
   * - 5
     - reserved; covered by the CRC and otherwise not used
   * - 6, 7
     - CRC-16 over bytes 0 to 5, byte 6 most significant

The CRC is CRC-16/CCITT: polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, bits taken most significant first, no reflection and no final inversion. A header *passes* when the CRC computed over its bytes 0 to 5 equals bytes 6 and 7. The ASCII string ``123456789`` gives 0x29B1. The header bytes ``00 00 05 00 2A 00`` (type 0, label 5, sequence number 42) give 0x5B78, so bytes 6 and 7 are ``5B 78``. Six zero bytes give 0x0E10, so an all-zero stream never passes.

Delineation
-----------

The partition finds the frames by checking candidate headers in the payload stream. The delineator is in one of three states.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - HUNT
     - One candidate is checked at a time. The first candidate after a core reset is stream byte 0. When a candidate at stream byte *n* fails, the next candidate is stream byte *n* + 25. When it passes, the state becomes PRESYNC and the next check is at *n* + 192.
   * - PRESYNC
     - The header at *n* + 192 is checked. If it passes, the state becomes SYNC and that frame is the first one treated as in sync. If it fails, the state becomes HUNT and the next candidate is the failed header's byte plus 25.
   * - SYNC
     - Every header at 192-byte steps is checked. A header that passes is looked up (see `Lookup and sequence check`_). A header that fails drops its frame and increments ``CRC_ERRORS``. Eight failures in a row return the state to HUNT, and the next candidate is the first stream byte at or after byte *n* + 8 whose position is 0, where *n* is the eighth failed header's first byte. A header that passes resets the count of failures in a row.

Because 25 and 192 have no common factor, the candidates of a hunt visit every one of the 192 positions within 192 checks. A check takes 25 stream bytes, so from any start a hunt finds a header within 192 checks, which is 4,800 stream bytes (200 stream words of 24 bytes). Frames are neither delivered nor counted in HUNT and PRESYNC. ``SYNC_LOSSES`` counts each change from SYNC to HUNT.

The candidates are checked in order, in the pipeline, as soon as their header bytes are in. A check that passes cancels the checks behind it. The outcome is the same as that of the sequential rule above, which the reference model follows.

Lookup and sequence check
-------------------------

The connection label selects a row of the tables. ``CONNECTIONS`` is 512, so labels 0 to 511 are known and labels of 512 or more are unknown. Bank ``label[8]`` holds rows for ``label[7:0]``.

A frame in SYNC whose header passes is handled as follows, in this order.

1. An unknown label drops the frame and increments ``DROPPED``.
2. A known label whose configuration row has ``enable`` = 0 drops the frame and increments ``DROPPED``.
3. Otherwise the frame is delivered. The connection's frame count is incremented.
4. If ``seq_check`` = 1 in the configuration row, the received sequence number *r* is compared with the expected number *e* from the state row. With *d* = (*r* - *e*) mod 65,536, the frame has a *sequence gap* when *d* is 1 to 32,767 and a *sequence repeat* when *d* is 32,768 to 65,535. Either increments the connection's sequence error count and sets the state row's ``seq_error`` flag. If ``seq_check`` = 0, neither applies.
5. The state row of a delivered frame is written back with ``expected`` = (*r* + 1) mod 65,536, ``last`` = *r*, ``seq_error`` set if it was set or step 4 set it, and ``spare`` unchanged.

Dropped frames leave no trace in the state or counter rows.

Output link
-----------

Each delivered frame leaves as eight words on the output link: seven of 24 bytes and a last one of 16 bytes. Word *j* holds payload bytes 24*j* to 24*j* + 23 (the last word bytes 168 to 183), payload byte 24*j* in lane 0. Lanes 16 to 23 of the last word are zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Value
   * - ``tx_valid``
     - high for each word. The eight words of a frame leave in consecutive cycles when ``rx_valid`` is high, with correct tags, from the header-completing word to the word that holds the frame's last byte. Otherwise they can be separated by idle cycles.
   * - ``tx_sop``
     - high on word 0
   * - ``tx_eop``
     - high on word 7
   * - ``tx_bytes``
     - 24, or 16 on word 7
   * - ``tx_conn``
     - ``conn_id`` of the connection's configuration row, on every word of the frame
   * - ``tx_error[0]``
     - sequence gap, on every word of the frame
   * - ``tx_error[1]``
     - sequence repeat, on every word of the frame

While ``tx_valid`` is low the other ``tx_`` outputs are zero. Frames leave in the order of the stream, and the words of one frame are never interleaved with those of another. The output never needs more than one word per cycle, because a frame of 192 stream bytes takes at least eight input cycles.

Latency
-------

The latency of a delivered frame is measured at the pins. Let the header-completing word be the input word that holds header byte 7, in cycle *h*. Let the payload-completing word be the input word that holds payload byte 23 (stream byte 31 of the frame), in cycle *p*. Let the first payload word leave on ``tx_`` in cycle *t*. The latency is *t* - *h* minus the number of cycles between *h* and *p* in which ``rx_valid`` is low. Cycles with ``rx_valid`` low after *p* are counted. Cycles with ``rx_valid`` low between *h* and *p* are not counted, because a stream below the full rate cannot deliver the payload sooner. The latency of every delivered frame is at most 13 cycles.

The payload-completing word is at most two valid words after the header-completing word, since a word that carries overhead still holds 8 payload bytes and two such words are never adjacent unless they share one run of 16 overhead columns.

Throughput
----------

The partition takes one word in every cycle indefinitely. At full load (``rx_valid`` high in every cycle, the payload stream filled with frames of enabled connections) the partition delivers 3,808/3,824 of 24 bytes of stream per cycle, which is 23.9 stream bytes or 0.1245 frames per cycle.

Tables
------

Each partition holds three tables of 512 rows, each in two banks of 256 rows. The host reads and writes them through the partition's address space. A core reset clears every row of every table to zero (see `Resets`_), so after a reset every connection is disabled.

.. list-table:: Configuration row (32 bits)
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``enable``
     - frames of this connection are delivered
   * - 1
     - ``seq_check``
     - sequence numbers are checked
   * - 15:2
     - reserved
     - stored and read back, no function
   * - 31:16
     - ``conn_id``
     - connection ID given on ``tx_conn``

.. list-table:: State row (34 bits)
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``expected``
     - expected sequence number of the next frame
   * - 31:16
     - ``last``
     - sequence number of the last delivered frame
   * - 32
     - ``seq_error``
     - a sequence gap or repeat was seen since the host last wrote the row
   * - 33
     - ``spare``
     - reserved for a later revision; kept by every frame's write-back, cleared when a configuration write sets ``enable`` from 0 to 1

.. list-table:: Counter row (64 bits)
   :header-rows: 1
   :widths: 16 18 66

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - ``frames``
     - frames delivered, modulo 2^32
   * - 63:32
     - ``seq_errors``
     - frames with a sequence gap or repeat, modulo 2^32

Address map
-----------

AXI4-Lite addresses are byte addresses of 32-bit words, and the two low address bits are ignored. Bit 17 selects a partition: addresses below 0x20000 are the top's registers, and partition *k* occupies 0x20000 + 0x4000 *k* to 0x20000 + 0x4000 *k* + 0x3FFF. Inside a partition the word address ``spine_req_addr`` is the byte address's bits 13:2.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x05D0_0100
   * - 0x0004
     - ``IRQ_STATUS``
     - W1C
     - bit *k*: alarm 0 of partition *k* was high; bit 8 + *k*: alarm 1 of partition *k* was high
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - the same bit layout
   * - 0x000C
     - ``ALARM``
     - RO
     - the alarm levels now received from the partitions, in the same layout

.. list-table:: Partition space (word addresses)
   :header-rows: 1
   :widths: 16 18 10 56

   * - Word address
     - Name
     - Access
     - Content
   * - 0x000
     - ``STATUS``
     - RO
     - bits 1:0 delineation state (0 HUNT, 1 PRESYNC, 2 SYNC); bit 2 ready (the table clear after reset has ended; since every host operation waits for the clear, a completed read returns 1); bits 15:8 frame position (0 to 191) in PRESYNC and SYNC, else 0
   * - 0x001
     - ``CRC_ERRORS``
     - RC
     - headers that failed in SYNC
   * - 0x002
     - ``DROPPED``
     - RC
     - frames dropped for an unknown label or a disabled connection
   * - 0x003
     - ``SYNC_LOSSES``
     - RC
     - changes from SYNC to HUNT
   * - 0x004
     - ``TAG_ERRORS``
     - RC
     - input words with a tag error; the read also clears alarm 1
   * - 0x400 + *c*
     - ``CONFIG[c]``
     - RW
     - configuration row of connection *c* (0 to 511)
   * - 0x800 + 2 *c*
     - ``STATE[c]``
     - RW
     - read: state bits 31:0, and bits 33:32 are held; write: bits 31:0 take the data, ``seq_error`` is cleared and ``spare`` is kept
   * - 0x801 + 2 *c*
     - ``STATE_HIGH[c]``
     - RO
     - the held word (see below)
   * - 0xC00 + 2 *c*
     - ``COUNT[c]``
     - RC
     - snapshot: the whole counter row is read and cleared in one operation; returns ``frames`` and holds ``seq_errors``
   * - 0xC01 + 2 *c*
     - ``COUNT_HIGH[c]``
     - RO
     - the held word (see below)

RC registers are 32-bit counters, modulo 2^32, that are cleared by a read. An event in the cycle of the read is counted after the clear, so no event is lost or counted twice. Writes to RO and RC addresses have no effect and return OKAY. Register bits that the tables do not list read 0, and writes to them have no effect.

Each partition has one held word. A read of ``STATE[c]`` loads it with bits 33:32 of the state row (``seq_error`` in bit 0, ``spare`` in bit 1). A read of ``COUNT[c]`` loads it with ``seq_errors``. A read of any ``STATE_HIGH`` or ``COUNT_HIGH`` address returns the held word, whatever row it names, so the pair must be read in order with no other word-0 read between them. The held word is zero after a core reset. A control reset leaves it as it is, except that a ``STATE`` or ``COUNT`` read cut by the reset may still load it.

A configuration write reads the old row and writes the new one in one operation. If the old ``enable`` is 0 and the new one is 1, the operation also clears the state row's ``spare`` bit and leaves the rest of that row as it was.

Addresses 0x005 to 0x3FF and 0x600 to 0x7FF of a partition, and top addresses from 0x0010 to 0x1FFFF, map nothing: a read returns 0 and SLVERR, and a write has no effect and returns SLVERR.

AXI4-Lite slave
---------------

The slave handles one transfer at a time. A write needs its address and its data: the slave accepts both in the same cycle, when ``axi_awvalid`` and ``axi_wvalid`` are both high. A write whose ``axi_wstrb`` is not 0xF has no effect and returns SLVERR. The slave is idle when it has no transfer chosen, in progress or waiting for its response to be taken. It chooses the next transfer in a control cycle in which it is idle, the write when a write and a read are both offered then, and it accepts the chosen transfer in the next control cycle. ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2).

A transfer to a partition travels on the spine. The request reaches partition *k* after *k* + 1 control cycles, and the response returns through the same number of stages. A host operation on a table waits for a cycle in which the datapath does not use that table. A read-modify-write reads the row and writes it two cycles later. The datapath uses a table in at most four consecutive cycles of every eight, and a read-modify-write that a frame would cross is abandoned before its write and started again. From the request's arrival at the partition's core side, the read is at most 8 cycles later and the last write at most 10 cycles later. The Murphi models of the host port derive these figures (see the section Models of the host port and the table pipeline). While a partition clears its tables after a core reset (256 cycles), host operations on it wait.

Alarms and interrupts
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Alarm
     - Level
   * - 0
     - the delineator is not in SYNC (loss of delineation)
   * - 1
     - a tag error was seen since ``TAG_ERRORS`` was last read

A partition registers its alarm levels in the control domain, and they reach the top through one register stage for each partition. ``IRQ_STATUS`` bits are set in every control cycle in which their alarm is seen high, so a bit whose alarm is still high is set again at once after a clear. A set and a W1C clear of one bit in the same cycle leave the bit set. ``irq`` is the registered OR of ``IRQ_STATUS`` AND ``IRQ_ENABLE``.

Resets
------

Each reset is asserted low, asynchronously, at the top pins. Each passes through a two-flop synchronizer in its own domain that has no asynchronous clear, so it both asserts and releases on a clock edge. All other flip-flops have a synchronous reset or none. Each synchronized reset then reaches the partitions through one register stage for each partition along the south band.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the datapath of every partition: the tag check, the compactor and stream position, the delineator (to HUNT, candidate at stream byte 0), the output queue, the partition registers and the held word. Input words are ignored while it is asserted. After it ends, each partition writes zero to every row of its six macros, one row per cycle in cycles 0 to 255 (cycle 0 is the first cycle in which its ``rst_core_n`` pin is high), and ignores input words until cycle 256. The payload stream restarts at byte 0 with the first payload byte of the first valid word in or after cycle 256. ``STATUS`` bit 2 is set from cycle 256. Host operations wait for the clear to end. The assertion and the release reach partition *k*'s pin 3 + *k* cycles after the cycle in which ``rst_core_n`` changes at the top pin (4 + *k* when the synchronizer resolves late). The partition's ``tx_`` outputs are zero from the cycle after its pin is first low, so a frame being sent may end after any of its words.
   * - ``rst_ctrl_n``
     - Clears the AXI4-Lite slave, the top's registers, the spine and alarm stages and the control side of each partition's host port. The datapath keeps running. The slave accepts no transfer while it sees the reset asserted, as given below.
   * - both
     - As both of the above. In addition the clock divider takes a fixed phase (see below).

Transfers and resets meet as follows.

- While ``rst_ctrl_n`` is asserted the slave drives ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low. It sees the pin through its synchronizer, so it can still take a transfer or present a response at the first two ``clk_ctrl`` rising edges that sample the pin low (three when the synchronizer resolves late). A transfer still in progress after them gets no response. The partition's request to its core side drops with the reset. The core side completes an operation that it has started, unless a header check abandons it before its write, in which case it is not started again. A write may therefore take effect, and a ``COUNT`` snapshot's value may be lost. An operation that had not yet started is abandoned. Counted from the pin, the slave accepts no transfer at the first three ``clk_ctrl`` rising edges that sample ``rst_ctrl_n`` high (four when its synchronizer resolves late).
- The slave sees ``rst_core_n`` at the ``clk_ctrl`` rising edge after its synchronizer, which is the second or third core rising edge after the first edge that samples the pin low (one edge later when the synchronizer resolves late). From then until the reset ends it does not accept a transfer to a partition address, and it waits with its ready signals low. Transfers to the top's registers are taken as usual.
- A partition transfer whose response reaches the slave at or before that edge ends as usual. Every other partition transfer in progress then, including one accepted at that edge, ends with SLVERR (and read data 0). Its operation is abandoned and may or may not have taken effect. Since the tables are cleared after the reset, the outcome is seen only in the partition registers.

The minimum lengths are 32 ``clk_core`` cycles for ``rst_core_n`` and 16 ``clk_ctrl`` cycles for ``rst_ctrl_n``. A core reset must outlast the spine's round trip to partition 7 (8 request and 8 response stages of two core cycles each) and the band's reset pipeline, so that no request or response of a transfer ended with SLVERR is still on the spine when the reset ends. The Murphi message model fails at 23 core cycles and passes at 24. A control reset must last long enough for the reset to travel along the band and clear every request and response of the transfer it cuts, which needs 7 control cycles in the same model. The figures of 32 and 16 leave a margin over both and over the two-flop synchronizers.

Clock divider
~~~~~~~~~~~~~

``clk_ctrl`` is made by a clock gate on ``clk_core`` whose enable toggles in every core cycle. The toggle is not cleared by either reset alone, so ``clk_ctrl`` runs without a pause through either reset alone and keeps its phase through a core reset. In the first core cycle in which both resets are seen asserted, the toggle is cleared once. Counted from the pins, ``clk_ctrl`` then rises on the fourth core rising edge after the first edge that samples the later of the two resets low at its pin (the fifth when a synchronizer resolves late), and on every second edge after it, and ``ctrl_phase`` follows. The clear is taken from the change to both resets asserted, so at power-up, with both resets asserted from the start, ``clk_ctrl`` runs in either phase until the first joint reset that begins after a cycle in which either reset was released. Outside ``test_mode``, ``ctrl_phase`` shows the phase at all times. In ``test_mode`` the gate is held open, so ``clk_ctrl`` equals ``clk_core``. ``ctrl_phase`` then keeps toggling and does not mark the ``clk_ctrl`` edges, and the AXI4-Lite port is not used.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - Counter snapshot and a frame of the same connection
     - Every frame is counted exactly once, in this snapshot or in a later one. The host's read and clear never fall between a frame's counter read and its write.
   * - State write and a frame of the same connection
     - The frame uses the state that the row holds when it is read. A host write that lands first is used by the frame. A host write that lands after the frame's write-back replaces it.
   * - Configuration write and a frame of the same connection
     - The frame uses the old or the new row entirely, and the order is free.
   * - Configuration write that enables a connection, and its frame's state write-back
     - They never overlap, so ``spare`` ends cleared unless a later frame's write-back set it (no write-back sets it in this revision).
   * - Two host transfers
     - The slave handles one at a time, in the order it accepts them.
   * - An RC read and an event of that counter in one cycle
     - The event is counted after the clear.
   * - A W1C clear of ``IRQ_STATUS`` and a set of the same bit
     - The bit stays set.
   * - A write and a read offered in the same control cycle
     - The slave chooses the write when both are offered in a control cycle in which it is idle, and accepts it in the next control cycle. A read chosen alone one cycle earlier is accepted first.
   * - ``STATE_HIGH`` or ``COUNT_HIGH`` read and another word-0 read
     - The held word belongs to the latest word-0 read in that partition.
   * - A host operation and the table clear after a core reset
     - The operation waits until the clear has ended.

Scan
----

Each level has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. In ``test_mode`` the control clock gate is open and the reset synchronizers are bypassed, so every flip-flop is on one clock. The reset synchronizers are not scanned. The scan flip-flops of ASAP7 have an inverting output, so a chain may invert the data, and each chain ends in a lockup latch. In functional operation ``scan_en`` and ``test_mode`` are held low.

Revision B (ECO 1)
------------------

Revision B is revision A with a shorter loss of delineation and a hunt that resumes at the position after the failed header's. The sections above describe revision A. This section applies to revision B and to revision C, which includes it. Everything that it does not mention, including the first hunt after a core reset, PRESYNC, the address map, latency and throughput, is as in revision A. No register tells the revisions apart, and ``ID`` reads 0x05D0_0100 in all three, because both ECOs change the partition alone.

Loss of delineation
~~~~~~~~~~~~~~~~~~~

In SYNC the partition counts the headers that fail in a row. A failure is a header checked in SYNC at the frame position whose CRC fails. A header checked in SYNC that passes sets the count to 0, whether its frame is then delivered or dropped for an unknown label or a disabled connection. The count is also 0 when SYNC is entered from PRESYNC and after a core reset. Checks in HUNT and PRESYNC, idle cycles, tag errors and host accesses do not change it.

When the count reaches 3, the state becomes HUNT and the count returns to 0. The next candidate is stream byte *n* + 193, where *n* is the first byte of the third failed header. It is the first byte at or after *n* + 8 whose position follows that of the failed header, as revision A restarts at the first such byte of position 0. The hunt then follows the rule of revision A, so a failed candidate at byte *m* is followed by *m* + 25 and a candidate that passes leads to PRESYNC.

The first candidate has position (*p* + 1) mod 192, where *p* is the frame position before the loss, so position 191 resumes at 0. The candidates *n* + 193 + 25 *k* for *k* = 0 to 191 take each of the 192 positions exactly once, because 25 and 192 have no common factor. The old position *p* is candidate *k* = 23, at stream byte *n* + 768. As in revision A a hunt finds a header at any position within 192 checks. The last candidate is at stream byte *n* + 4,968, and its header is complete at *n* + 4,975.

.. list-table:: Example with frames at position 0 and failed headers at stream bytes 384, 576 and 768
   :header-rows: 1
   :widths: 24 16 60

   * - Check at stream byte
     - State
     - Outcome
   * - 0, then 192
     - HUNT, PRESYNC
     - both pass, SYNC is entered at 192 and the count is 0
   * - 384, 576
     - SYNC
     - fail, count 1 and 2, each frame dropped
   * - 768
     - SYNC
     - fails, count 3, state HUNT, next candidate 961
   * - 961, 986, ... 1511
     - HUNT
     - 23 candidates at positions 1, 26, ... 167 fail
   * - 1536
     - HUNT
     - position 0 passes, PRESYNC, next check at 1728

A header that passes between failures sets the count to 0, so the sequence fail, fail, pass, fail, fail keeps SYNC and a third failure after it is needed for a loss. The checks are pipelined as in revision A. The candidate moves to *n* + 193 when the check of the third header is issued, before its outcome is known, and a pass of that check moves it back to the next frame at *n* + 192. The outcome is therefore that of the sequential rule above.

Registers and alarm
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register or signal
     - At a loss of delineation
   * - ``CRC_ERRORS``
     - incremented once for each header that fails in SYNC, the third one included
   * - ``SYNC_LOSSES``
     - incremented once for each change from SYNC to HUNT
   * - ``DROPPED``
     - unchanged, since a frame whose header fails is not counted there
   * - ``STATUS``
     - bits 1:0 read 0 (HUNT) and bits 15:8 read 0 from the loss until a candidate passes
   * - alarm 0
     - high from the loss until SYNC is entered again

A read of ``CRC_ERRORS`` or ``SYNC_LOSSES`` in the cycle of the third failure follows the rule for RC registers, so the event is counted after the clear. A ``STATUS`` read returns the state before or after the loss. ECO 1 adds no other meeting of requests.

Resets in revision B
~~~~~~~~~~~~~~~~~~~~

A core reset sets the count to 0 and the delineator to HUNT with its first candidate at stream byte 0, as in revision A. The restart at *n* + 193 applies only to a loss of delineation. A control reset does not change the count or the delineation state.

Design change for ECO 1
~~~~~~~~~~~~~~~~~~~~~~~

In ``delineator`` the failure limit is 3 instead of 8. The reload of the candidate on the last failure is a step of 193 bytes from the failed header, with its window address plus one (47 followed by 0) and its position plus one (191 followed by 0), instead of the step to the next position 0 at least 8 bytes after the header. The address wraps after a failed header at position 47, 95, 143 or 191. The reload is taken when the third failing check is issued, as the loop moves on as if every check in flight fails.

The reload keeps the rule of revision A that the first candidate lies at or after *n* + 8, because a nearer restart is not possible. When the third check is issued the 48-byte window can already hold bytes up to *n* + 30, and in the next cycle, the first in which another candidate could be issued, up to *n* + 54, so bytes *n* + 1 to *n* + 6 may have been overwritten.

Revision C (ECO 2)
------------------

Revision C is revision B with a sequence check that accepts a restart of the sequence numbers on a connection's first frame after it is enabled. This section applies to revision C only. Everything that it does not mention is as in revision B.

First frame
~~~~~~~~~~~

The state row's ``spare`` bit (bit 33) marks the first frame. While it is 0, the next frame delivered for the connection is its first frame since the connection was enabled. Once it is 1, a frame has been delivered since then.

.. list-table:: ``spare`` in revision C
   :header-rows: 1
   :widths: 40 60

   * - Event
     - ``spare``
   * - configuration write with old ``enable`` 0 and new ``enable`` 1
     - cleared to 0, in the same operation as the configuration write (as in revision A)
   * - write-back of every delivered frame of the connection
     - set to 1, whatever ``seq_check`` is and whatever the outcome of the sequence check
   * - core reset
     - cleared to 0 with the rest of the row
   * - configuration write that leaves ``enable`` at 1 (for example a new ``conn_id``), or writes ``enable`` = 0
     - kept (design review R12)
   * - host write of ``STATE[c]``
     - kept (as in revision A)
   * - frame dropped for a disabled connection or unknown label, header that fails, control reset
     - kept

The first frame is therefore the first frame of the connection that is delivered after the write that enabled it. A connection enabled with ``seq_check`` = 0 uses its mark on its first frame too, so turning ``seq_check`` on later by a rewrite of the enabled row gives no restart. To arm the mark again the host writes ``enable`` = 0 and then ``enable`` = 1.

Sequence check in revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Step 4 of the frame handling in `Lookup and sequence check`_ is replaced by the table below for a connection with ``seq_check`` = 1. *r*, *e* and *d* are as in revision A. A jump to zero is a received number *r* = 0 that differs from *e*.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``spare``
     - Received number
     - Outcome
   * - 0
     - *r* = 0 and *e* is not 0
     - restart: neither gap nor repeat
   * - 0
     - *r* = *e* (including *r* = *e* = 0)
     - in sequence, as in revision A
   * - 0
     - any other
     - gap or repeat as in revision A
   * - 1
     - any
     - as in revision A, so a jump to zero is a gap when *e* is 32,769 to 65,535 and a repeat when *e* is 1 to 32,768

With ``seq_check`` = 0 no frame has a gap or repeat, as in revision A. Step 5 writes ``spare`` = 1 instead of keeping it. ``expected``, ``last`` and ``seq_error`` are written as in revision A, so after a restart ``expected`` is 1, ``last`` is 0 and ``seq_error`` keeps its value.

A restart is delivered like any frame, with ``tx_error`` = 0 on its eight words. A first frame whose number jumps anywhere but zero, and a later jump to zero, are sequence errors as in revision A.

Counters in revision C
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 20 30

   * - Outcome
     - ``frames``
     - ``seq_errors``
     - ``seq_error``
     - ``tx_error``
   * - restart
     - +1
     - unchanged
     - unchanged
     - 0
   * - in sequence
     - +1
     - unchanged
     - unchanged
     - 0
   * - gap
     - +1
     - +1
     - set
     - bit 0
   * - repeat
     - +1
     - +1
     - set
     - bit 1

No register counts restarts alone, because ECO 2 adds no storage. A restart is counted exactly once, in ``frames``, as a delivered frame, and never in ``seq_errors``. A gap or repeat is counted exactly once in ``seq_errors`` and once in ``frames``. A frame is never both a restart and an error. The host sees the mark through bit 1 of the held word after a read of ``STATE[c]``. A restart leaves no other trace, because ``last`` = 0 and ``expected`` = 1 also follow the wrap from 65,535 and a later jump to zero.

Collisions in revision C
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - Configuration write that enables a connection, and a frame of the same connection in the pipeline
     - The write reads and writes the configuration and state rows in one read-modify-write. It starts only when no frame's read-modify-write of the state table is in flight, and it is abandoned and started again when a header check in PRESYNC or SYNC reaches the delineator's edge-4 register before its write, whatever the check's connection and outcome. A frame therefore reads both rows either before the write, when ``enable`` is still 0, so it is dropped and writes no state, or after it, when it is the first frame. No frame sees the new ``enable`` with the old ``spare``, and no frame's write-back lands on the cleared bit from before the write. For a frame whose header reaches the partition while the write is in progress, which of the two applies is free.
   * - Configuration write that leaves ``enable`` at 1, and a frame of the same connection
     - The frame uses the old or the new row entirely, and the order is free. The configuration write does not write the state row, so the frame's ``spare`` write-back stands.
   * - Configuration write that sets ``enable`` to 0, and a frame of the same connection
     - A frame that reads the old row is delivered and sets ``spare``, and one that reads the new row is dropped. The order is free, and a later enabling write clears the bit either way.
   * - State write and the first frame
     - As in revision A, the frame uses the row that it reads. The write keeps ``spare``, so a frame that follows a state write on an armed connection is still the first frame and compares with the written ``expected``.
   * - Configuration write that enables a connection, and its frame's state write-back
     - They never overlap, as in revision A. ``spare`` ends at 1 once a frame has been delivered after the write, and at 0 until then.

Resets in revision C
~~~~~~~~~~~~~~~~~~~~

A core reset clears every row, so every connection is disabled with ``spare`` = 0. The first enabling write after the reset clears the bit again, and the next delivered frame of the connection is its first frame. An enabling write cut by a core reset is abandoned, and the clear of the tables decides the outcome.

A control reset leaves the tables and the datapath running, so ``spare`` keeps its value. An enabling configuration write that is cut by a control reset takes effect entirely or not at all, following the rule for transfers in `Resets`_, because the configuration row and the cleared ``spare`` are written in the same cycle. A connection is never enabled without the clear.

Design change for ECO 2
~~~~~~~~~~~~~~~~~~~~~~~

In ``sequence_check`` the gap and repeat terms (``sequence_gap`` and ``sequence_repeat``), which feed ``tx_error``, the ``seq_errors`` count and the ``seq_error`` bit of the write-back alike, are forced to 0 when bit 33 of the state read is 0 and the received number is 0, and bit 33 of the frame's write-back is 1 instead of the read value. ``host_port_core`` is unchanged, since its configuration write already clears the bit only when ``enable`` goes from 0 to 1.
