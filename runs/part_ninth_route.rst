part_ninth_route: wide nets split, hold repair with delay cells
=================================================================

The partition was rebuilt from its netlist with two changes to the clock tree stage, and routed (8 threads,
working tree after commit cda59d9). No sign-off run was made on it, since part_tenth_route followed at once;
the figures below are the flow's own, from the rcx extraction that the sign-off command also uses.

Slew
----

The failing net of part_eighth_route, ``u_realigner/net1114``, is the select of an 82-bit multiplexer in the
realigner, decoded by an ``OR3x1`` from ``u_delineator/frame_address`` and buffered by a ``BUFx10`` that global
placement put at the east end of its loads. The loads spread over 28 x 12 um. The router wired it in 126 um
(53 um of M2, 57 um of M3, 15 um of M4) with 316 vias, and extraction gave it 9.2 kOhm in all, of which the
vias at 17.2 Ohm each are more than half. The wire capacitance of the placement estimate was right (21.0 fF
against 23.0 fF extracted), but the estimate has no via resistance and the global route estimate leaves out
the wiring inside a routing cell, so both read the far loads at about a third of their extracted slew. The
same driver placement at the edge of a dense cloud of loads came out in the next worst nets too
(``make slew-part`` on part_eighth_route)::

   slew at FF, func mode
   net                      worst pin                                  limit   slew  margin
   u_realigner/net1114      u_realigner/_5649_/A1                      320.0  363.8   -43.8
   u_realigner/net1110      u_realigner/_5388_/A1                      320.0  352.7   -32.7
   net1460                  u_aligner/window_data[66]$_DFFE_PP_/SE     320.0  293.9    26.1
   u_realigner/net1030      u_realigner/_7039_/A                       320.0  276.9    43.1
   u_realigner/net1027      u_realigner/_5678_/A                       320.0  273.1    46.9

The clock tree stage now splits every net of 33 loads or more that spreads over 20 um: its loads are halved
along the longer side until each group holds 24 at most, and each group gets a ``BUFx4f`` at its centre. This
took 131 nets behind 447 buffers. An RTL split of the select register was not needed, since the cause is the
driver's place and the long resistive branches, which every such net shares.

Hold buffers
------------

Hold repair may now use the kit's ``HB`` delay cells, which the platform's ``*xp*`` pattern bars with the weak
logic cells. An ``HB4xp67`` gives about 40 ps at FF for 0.10 um2, a ``BUFx2`` about 10 ps for 0.07 um2. The
tree stage took 2,649 ``HB4xp67`` and global route 57 more, 2,706 in all, where part_eighth_route ended with
4,157 ``BUFx2`` hold buffers. Of the tree stage's, 1,619 sit on scan
links (Q to SI), 879 on port inputs and SRAM inputs, and the rest on functional short paths. A scan link fails
hold with no wire at all: clock-to-output at FF is about 28 ps, while the 8 ps uncertainty, the 18 ps repair
margin and up to 66 ps of skew between two leaves of the tree (``clkbuf_4_11_0`` at 72.7 ps against 28.6 ps
for its sibling) stand against it. Both causes are taken up in part_tenth_route.

Estimate against extraction
---------------------------

Hold at FF was read three ways on the same netlist, for every endpoint within 80 ps of failing: on the
placement estimate, on the global route estimate, and on the extracted parasitics. The gap is the estimate's
slack less the extracted slack.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Endpoints
     - Median
     - 90th percentile
     - 99th percentile
     - Largest
   * - placement, all
     - 2,034
     - 0.2 ps
     - 10.3 ps
     - 41.3 ps
     - 48.7 ps
   * - placement, scan links
     - 885
     - 0.3 ps
     -
     - 15.1 ps
     - 41.4 ps
   * - global route, all
     - 2,034
     - 1.3 ps
     - 5.9 ps
     - 26.9 ps
     - 29.6 ps
   * - global route, scan links
     - 885
     - 0.8 ps
     -
     - 6.0 ps
     - 18.1 ps

The largest gaps are on ``SE`` pins of the long scan enable nets, which keep over 30 ps of extracted slack.
Every endpoint that came out under 14 ps extracted is a path between ``clk_core`` and ``clk_ctrl``, into
``u_host_port_ctrl``, with gaps of 15 to 23 ps, since the two trees differ more once extracted than in the
estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part_eighth_route (sign-off)
     - part_ninth_route (flow extraction)
   * - slew, worst
     - 363.8 ps at FF, 62 pins over
     - 290.4 ps at SS, 0 pins over
   * - setup at SS
     - +18.3 ps
     - +13.9 ps
   * - hold at FF
     - +4.6 ps
     - -4.2 ps (flow), on ``spine_rsp_rdata[26]`` between the clocks
   * - hold buffers, tree stage and global route
     - 4,157 ``BUFx2``
     - 2,649 and 57 ``HB4xp67``

The flow's extraction loads both corners in one session, which sign-off does not, so its hold figure is an
estimate of sign-off's.

.. image:: part_ninth_route.png
   :alt: the partition after placement, which this run did not change
