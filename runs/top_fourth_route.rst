top_fourth_route: make signoff at ec485d7, both levels signed off
===================================================================

``make signoff`` rebuilt both levels from a clean checkout of commit ec485d7 (8 threads, empty ``HOME``) and ran
the sign-off command with ``--record`` and every own check. Every step passed::

   signoff-part   pass    706 s  SIGNOFF PASS osudm_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-top    pass   2347 s  SIGNOFF PASS osudm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The checkout stood outside the project's folder, so ``lock`` had nothing to compare there; CI compares it on
every landing. The other own checks (scan shift, scan-input proof, clock reports, flat timing, utilization, SLVT,
IR sum, four-state runs, the checks on bad inputs, slew and path lists) passed. This layout is revision A, the
frozen base of the ECOs. The run took 2 h 38 min.

Violation classes
-----------------

The figures before are those of top_third_route (partition part_sixth_route) and part_eighth_route. The causes
and fixes are in part_ninth_route and part_tenth_route.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - slew at the partition, worst pin
     - 363.8 ps at FF, 62 pins over 320 ps (part_eighth_route)
     - 221.4 ps at FF, 237.3 ps at SS, none over
   * - partition hold buffers, tree stage and global route
     - 4,157 ``BUFx2`` (part_eighth_route)
     - 1,141 and 138 ``HB4xp67``, 1,279 in all
   * - ``clk_core`` insertion and skew over the block at SS
     - 573.5 ps, 99.5 ps
     - 574.1 ps, 75.2 ps
   * - trunks at each partition (design review R10)
     - +9.0 to +12.0 ps at SS, +1.9 to +5.8 ps at FF
     - -4.5 to -0.2 ps at SS, -3.8 to -0.7 ps at FF
   * - ``clk_ctrl`` insertion and skew over the block
     - not reported
     - 549.4 ps and 42.1 ps at SS, 364.2 ps and 30.5 ps at FF
   * - top registers against partition registers (R7)
     - within 15.7 ps
     - -5.1 ps (``clk_core``), -0.8 ps (``clk_ctrl``) at SS
   * - flat hold at FF, worst
     - -2.5 ps partition to top, +10.3 ps within a partition
     - +24.1 ps partition to top, +7.3 ps within a partition
   * - partition setup and hold
     - +10.0 ps at SS, +10.3 ps at FF
     - +18.6 ps at SS, +7.3 ps at FF
   * - top setup and hold
     - 0 ps at SS (latch borrowing), +8.9 ps at FF
     - 0 ps at SS (latch borrowing), +10.5 ps at FF

The lockup latches of the top were the latest sinks of the block (573.5 ps at SS), since they open on the falling
edge, which arrives about 35 ps after the rising edge at registers of the same branch. They now form groups of
their own, aimed on that edge. The SRAM leaves, which had loaded the first level of the partition tree, hang
behind a tap, and the tree's clusters are 15 um at most, so the partition's own skew fell from 64.5 to 26.4 ps at
SS. The earliest sink of the block is now a partition register at 498.9 ps and the latest a partition register at
574.1 ps.

Slew margins
------------

The ten nets with the least slew margin in the partition (``make slew-part``), worst pin each::

   slew at SS                                                          slew    margin
   net1395                 u_rx_register/word_data[186]$_DFF_P_/SE     237.3    82.7
   u_aligner/_3095_        u_aligner/_6897_/A1                         211.3   108.7
   u_realigner/net1033     u_realigner/_7306_/A1                       210.7   109.3
   u_compactor/net1360     u_compactor/_4440_/B                        202.7   117.3
   u_host_port_core/_1134_ u_host_port_core/_1424_/A2                  200.5   119.5
   net795                  u_sequence_check/_747_/B                    198.2   121.8
   u_aligner/_2472_        u_aligner/_5650_/A1                         196.6   123.4
   u_aligner/_3163_        u_aligner/_6546_/A2                         194.3   125.7
   u_aligner/_2187_        u_aligner/_6772_/A1                         192.5   127.5
   u_compactor/_1259_      u_compactor/_3358_/B1                       191.9   128.1

   slew at FF
   net1395                 u_rx_register/word_data[186]$_DFF_P_/SE     221.4    98.6
   u_realigner/net1033     u_realigner/_7306_/A1                       188.8   131.2
   u_compactor/net1360     u_compactor/_4440_/B                        175.8   144.2
   u_compactor/net1160     u_compactor/_4157_/A2                       152.2   167.8
   u_host_port_core/net1221 u_host_port_core/_1587_/A                  143.8   176.2
   net1454                 u_delineator/candidate_position[5]$_SDFFE_PN0P_/SE  141.1  178.9
   net1411                 u_compactor/packed_data[31]$_DFF_P_/SE      136.7   183.3
   u_compactor/net1157     u_compactor/_4398_/A3                       136.5   183.5
   u_delineator/net1338    u_delineator/_3780_/A                       135.4   184.6
   net1267                 u_delineator/_3389_/C                       129.4   190.6

Setup paths
-----------

The partition's worst setup endpoint of each class at SS (``make paths-part``):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - input port
     - +18.6 ps
     - ``scan_in[0]`` to ``u_host_port_ctrl/request_address[3]`` (SI), within the scan input budget
   * - register to register
     - +100.2 ps
     - ``u_realigner/word_index[0]`` to ``u_realigner/selected_data[90]``
   * - SRAM read
     - +115.0 ps
     - ``u_state_ram0/u_macro`` to ``u_state_ram1/write_data_q[32]``
   * - between the clocks
     - +153.7 ps (control to core), +18.6 ps (core to control, the scan input above)
     - ``u_host_port_ctrl/request_address[11]`` to ``u_state_ram0/write_data_q[9]``
   * - output port
     - +193.9 ps
     - ``u_tx_register/tx_data[15]`` to ``tx_data[15]``
   * - position loop
     - +281.3 ps
     - ``u_delineator/header_wait[8]`` to ``u_delineator/candidate_position[5]``
   * - offset loop
     - +389.4 ps
     - ``u_aligner/end_lane[5]`` to ``u_aligner/end_lane[4]``

The position loop, which ECO 1 changes, keeps 281.3 ps against the 89 ps that the plan reserves.

At the top (``make paths-top``) the worst register-to-register path keeps +121.2 ps
(``u_stage6/core_reset_out_n`` to ``u_part6/rst_core_n``), the worst input port path +55.4 ps (``scan_in[0]`` to
``u_part0/scan_in[0]``) and the worst output port path +178.0 ps (``u_part0`` to ``tx_data[15]``). The 0 ps of the
top's setup figure is latch borrowing into the lockup latches: ``u_stage7/request_address_out[2]`` to
``scan_lockup_7/D`` borrows 334.5 ps. Each lockup latch takes its D from the last flop of a top scan segment, whose
output is also a functional signal, so the path exists in functional mode. The latch's only load is the buffer of
its ``scan_out`` port (checked on the final database for all eight latches), and that port meets its budget with
the borrowed time, so no functional path ends at a lockup latch.

.. image:: top_fourth_route.png
   :alt: the top after placement

Not checked
-----------

The SRAM timing views are typical only, so every figure that rests on them is an estimate. Flat timing still
reads the partitions' clock pin nets from the top's side only (doc/verification.rst).
