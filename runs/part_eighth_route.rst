part_eighth_route: control tree aimed at the core tree, fanout cap removed
=========================================================================

The partition was rebuilt in the working tree at commit 0aa3ba4 (8 threads): the control tree aims at the
estimated core tree itself (commit 4e6c7e0), and repair at global route is as in part_sixth_route again. The
sign-off command judged it (``signoff run signoff/osudm_part.toml -j 8``)::

   SIGNOFF FAIL osudm_part (not signed off): 28 passed; failed: electrical
   FAIL  electrical   fail slew/func/FF: 62 pins over; worst u_realigner/_5649_/A1 0.3638 ns (at most 0.32)
                      fail slew/func/SS: 48 pins over; worst u_realigner/_5649_/A1 0.3431 ns
   figures: setup_slack_ns=0.01827 hold_slack_ns=0.004636 power_mw=55.566

``make clock-part`` passes, with the control tree 10.8 ps behind the core tree at SS and level with it at FF
(39.9 ps ahead in part_sixth_route). Five delay buffers now stand at the control root, against three.

The control tree moved the realigner's placement enough that the one net whose slew fails,
``u_realigner/net1114`` (``BUFx10``, fanout 82, wired mostly on M2 and M3), is worse than in part_sixth_route,
and now fails at SS and TT too. Repair at global route still sees it under the limit. This stays the
partition's only sign-off failure, and the top's ``levels`` check fails with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - part_sixth_route
     - part_eighth_route
   * - setup at SS
     - +10.0 ps
     - +18.3 ps
   * - hold at FF
     - +10.3 ps
     - +4.6 ps
   * - slew, worst
     - 332.2 ps at FF, 21 pins
     - 363.8 ps at FF, 62 pins
   * - control against core tree at SS
     - -39.9 ps
     - +10.8 ps

.. image:: part_fifth_route.png
   :alt: the partition after placement, as in part_fifth_route
