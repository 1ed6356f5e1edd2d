part_fifth_route: the partition against the top's clock driver
==============================================================

The partition was rebuilt at commit 968e698 (8 threads), with its trees built, calibrated and repaired
against the ``BUFx16f`` that drives its clock pins at the top, and with 50 ps more uncertainty on paths
between ``clk_core`` and ``clk_ctrl`` (77 ps setup, 58 ps hold). Both answer the flat-timing hold misses of
top_second_route. The sign-off command judged the routed layout with ``--out build/so_part_s3``.

With the top's driver on its pins the core tree's mean arrival read 190.5 ps at SS after the tree, where the
``BUFx2`` of the sign-off constraints would have given about 58 ps more. Three delay buffers went in at the
control root, against six in part_fourth_route. Detailed routing ended with 0 violations.

The command failed the layout on one item only::

   FAIL  electrical   fail slew/func/FF: 21 pins over; worst u_realigner/_5649_/A1 0.3322 ns (at most 0.32)
                      fail slew/shift/FF: the same 21 pins
   PASS  slack        setup/func/SS 0.009965 ns, rst_core_n to u_tx_register/tx_data[0]$_SDFF_PN0_/D
   PASS  ir           drop/VDD 0.649 % (at most 2)

All 21 pins are loads of ``u_realigner/net1114``, a ``BUFx10`` net of fanout 82 that repair at global route
had left under 320 ps at FF by its estimate. Repair at global route now keeps 10% of slew margin (commit
c9293f2), and the partition was built again in the next full run.

.. list-table::
   :header-rows: 1

   * - Figure
     - part_fourth_route
     - part_fifth_route
   * - setup at SS (sign-off)
     - +51.0 ps
     - +10.0 ps, a reset fan-out path
   * - hold at FF (sign-off)
     - +3.4 ps
     - +10.3 ps
   * - slew at FF
     - within 320 ps
     - 332.2 ps on 21 pins (miss)
   * - IR drop, VDD
     - 0.649%
     - 0.649%
   * - power at TT
     - 55.6 mW
     - 55.6 mW

The record check also failed, since setup moved by more than its tolerance from the figure that
runs/signoff.csv holds.

.. image:: part_fifth_route.png
   :alt: the partition after placement in part_fifth_route
