top_third_route: make signoff of both levels at 85b0a33
=======================================================

``make signoff`` ran from a clean checkout of commit 85b0a33 (signoff 1.6d, 8 threads) and rebuilt both
levels to GDS. Its partition is part_sixth_route, the same layout as part_fifth_route. The changes since
top_second_route were the partition's trees built and repaired against the top's ``BUFx16f`` with 50 ps
more uncertainty between its clocks, the top's grid reaching the band's last rail, clock nets from M5 so
that the trunks run on M6, the reset pins' hold repaired in the top's flow, and the top's scan segment
moved behind partition 7. The summary::

   levels: part top, commit 85b0a33
   final-part     pass   2476 s
   handoff-part   pass    227 s
   signoff-part   open    904 s  SIGNOFF FAIL osudm_part (not signed off): 26 passed; failed: electrical
   scan-part      pass     38 s
   scan-inputs-part pass    9 s
   clock-part     FAIL    127 s
   util-part      pass      3 s
   slvt-part      pass      3 s
   final-top      pass   2531 s
   handoff-top    pass    157 s
   signoff-top    open   3286 s  SIGNOFF FAIL osudm_top (not signed off): 27 passed; failed: levels
   scan-top       pass    446 s
   scan-inputs-top FAIL    10 s
   clock-top      FAIL    911 s
   flat-timing    FAIL    900 s
   util-top       pass      2 s
   slvt-top       pass      2 s
   ir-sum         pass      1 s
   fourstate      pass      8 s
   fourstate-netlist pass  19 s

The top passes every check of the sign-off command but ``levels``, which fails because the partition's own
run failed::

   FAIL  levels       fail osudm_part: build/signoff/osudm_part/report.json says FAIL
   PASS  slack        setup/func/SS 0 ns (latch borrowing into scan_lockup_5), hold 8.9 ps at FF
   PASS  electrical   slew/func/SS 0 pins over; worst u_stage0/_334_/A 0.2842 ns (at most 0.32)
   PASS  ir           drop/VDD 0.69329 % (at most 1), 4.85 mV at u_part6
   PASS  equiv, rtl   2160 of 2160 macro inputs proved equal to the synthesised netlist and to the RTL
   PASS  drc          0 violations beyond the 68213 markers of rules that stock blocks break too
   PASS  power        449.9 mW at TT, 444.5 mW of it the partitions

The partition failed on slew at FF only, on the 21 loads of one net::

   FAIL  electrical   fail slew/func/FF: 21 pins over; worst u_realigner/_5649_/A1 0.3322 ns (at most 0.32)

``scan-inputs-top`` failed because the script of that commit still expected the top's segment ahead of
partition 0. The script of commit 45692dc passes on the same netlist: 64 links, the segments trace 917 of
917 top scan flops to their lockup latches, and 917 SE pins and 8 partition ``scan_en`` pins are driven
from ``scan_en`` without inversion.

.. list-table:: Top against top_second_route
   :header-rows: 1

   * - Figure
     - top_second_route
     - top_third_route
   * - setup at SS, hold in shift
     - -16.7 ps, -93.9 ps
     - 0 ps, +31.6 ps
   * - slew at SS
     - 385.3 ps on 4 pins
     - 284.2 ps worst
   * - IR drop, VDD
     - 2.984%
     - 0.693%
   * - equiv, rtl
     - 8 macro inputs differ
     - all 2160 equal
   * - ``clk_core`` insertion and skew at SS (``make clock-top``)
     - 635.4 ps, 126.7 ps
     - 573.5 ps, 99.5 ps
   * - trunk arrival spread at SS
     - 28.8 ps
     - 6.7 ps
   * - control against core trunk (R10)
     - up to 16.5 ps at FF
     - up to 12.0 ps at SS, 5.8 ps at FF
   * - top registers against partition registers (R7)
     - 11.4 ps (core), 0.2 ps (control) at SS
     - 15.7 ps, 6.7 ps at SS
   * - flat hold inside the partitions
     - -27.4 ps at FF on 216 paths
     - +10.3 ps at FF, +35.1 ps at SS
   * - IR drop of both levels, VDD (``make ir-sum``)
     - 3.63%
     - 1.342%

``make clock-part`` failed on this partition: its control tree came out 39.9 ps ahead of the core tree at SS,
because the tree stage still aimed 40 ps below the estimate, an allowance that only the ``BUFx2`` driver had
needed. That is fixed in commit 4e6c7e0 (runs/part_seventh_route.rst). The same early control tree gives the
one flat hold miss, -2.5 ps at FF from ``u_part0/u_host_port_ctrl/spine_rsp_rdata[26]`` to
``u_stage0/response_rdata_out[26]``, which the top's sign-off run, on the partition's views, passed.

.. image:: top_third_route.png
   :alt: the top of top_third_route after placement
