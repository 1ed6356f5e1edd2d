part_seventh_route: fanout cap in the flow, control tree aimed at the core tree
==============================================================================

The partition was rebuilt in the working tree at commit 4e6c7e0 (8 threads) with two changes against
part_sixth_route, the partition of the full run at 85b0a33 (runs/top_third_route.rst):

* repair at global route capped fanout at 48 in the flow, to split the 82-fanout ``BUFx10`` net that broke
  the slew limit at FF;
* the control tree aimed at the estimated core tree itself, with no 40 ps allowance.

The second change did what it should. ``make clock-part`` on this layout::

   partition  clk_core mean 190.2  clk_ctrl mean 200.3  offset  10.1 ps  (SS, limit 20)
   partition  clk_core mean 119.0  clk_ctrl mean 118.7  offset  -0.4 ps  (FF)
   CLOCK PASS

In part_sixth_route the control tree had come out 39.9 ps early at SS and 29.2 ps at FF, since the placement
estimate of the core tree, driven by the top's ``BUFx16f``, now matches extraction (190.5 against 189.7 ps).

The first change made things worse. Repair put ``BUFx2`` fanout buffers in front of groups of 48 loads, and
the sign-off command, run with ``-j 4`` and stopped after its timing checks, found::

   FAIL  electrical   fail slew/func/SS: 253 pins over; worst u_delineator/_4481_/A1 0.3777 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

``u_delineator/fanout5725`` (``BUFx2``) drives 49 pins there. The cap was taken out again (commit 0aa3ba4),
and the run was not judged further. Its placement is part_fifth_route's, since the stages up to it had
the same inputs.

.. image:: part_fifth_route.png
   :alt: the partition after placement, shared by part_fifth_route to part_seventh_route
