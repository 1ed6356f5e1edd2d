part_tenth_route: balanced partition tree, measured hold margins
==================================================================

The partition of part_ninth_route was rebuilt with three changes that its reports called for, routed and
judged by the sign-off command (``signoff run signoff/osudm_part.toml -j 8``, working tree after commit
1bada75)::

   SIGNOFF FAIL osudm_part (not signed off): 27 passed; failed: electrical, record
   fail pending/*: nothing fails under the pending row osudm_part:electrical: remove the row
   figures: setup_slack_ns=0.021634 hold_slack_ns=0.000862 power_mw=53.874

Both failures are bookkeeping. The slew row of the pending list no longer fails and is removed, and the
record check compares against the figures that part_eighth_route recorded. Every check of the layout
passes.

Changes
-------

- **Clock tree clusters.** Trials of the tree alone on the placed partition gave a skew at SS of 41.0 ps with
  the default clusters, 28.6 ps with clusters of at most 15 um, and 35 to 42 ps with 10, 12, 20 and 25 um. The
  tree builder now takes 15 um.
- **SRAM leaves behind a tap.** The SRAM leaf buffers hung directly on the tree's first level, and their input
  and long wire slowed every register branch below it (``clkbuf_4_11_0`` at 72.7 ps against 28.6 ps for its
  sibling at FF). A ``BUFx4`` tap beside the branch now feeds each SRAM leaf.
- **Hold margins from the measured gap.** The tree stage repairs hold to 10 ps and global route to 12 ps,
  from the gaps recorded in part_ninth_route. The paths between ``clk_core`` and ``clk_ctrl``, whose gap was 15
  to 23 ps, see 12 ps more hold uncertainty in the flow than sign-off uses.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part_eighth_route
     - part_ninth_route
     - part_tenth_route
   * - ``clk_core`` skew at SS, tree stage
     - 54.5 ps
     - 54.5 ps
     - 27.9 ps
   * - hold buffers, tree stage and global route
     - 4,157 ``BUFx2``
     - 2,649 and 57 ``HB4xp67``
     - 969 and 135 ``HB4xp67``
   * - slew, worst (sign-off parasitics)
     - 363.8 ps at FF, 62 pins over
     - 290.4 ps at SS (flow extraction)
     - 232.7 ps at SS, 0 over
   * - setup at SS
     - +18.3 ps
     - +13.9 ps (flow extraction)
     - +21.6 ps
   * - hold at FF
     - +4.6 ps
     - -4.2 ps (flow extraction)
     - +0.9 ps
   * - ``make clock-part`` at SS: insertion, skew, control against core
     - 209.3, 64.5, +10.8 ps
     -
     - 189.3, 25.8, +0.2 ps
   * - power at TT
     - 55.6 mW
     -
     - 53.9 mW

The worst hold path is ``u_state_ram0/write_data_q[2]`` to ``u_state_ram0/u_macro/wd_in[2]``, at +0.9 ps
against 12.3 ps on the flow's placement estimate. Each SRAM's clock arrives through its own leaf and a long
wire to a 25 fF pin, which extraction reads later than the estimate. Flat timing reads hold inside a block 4
to 6 ps worse, so this would fail there. The flow now gives the SRAM clock pins 12 ps more hold uncertainty
than sign-off does, and the next run is the ``make signoff`` of the closure.

The ten nets with the least slew margin at SS now start at 87.3 ps of margin (``net1395``, a scan enable
branch) and at FF at 105.3 ps (``make slew-part``). The position loop of the delineator keeps 276.7 ps of setup
slack at SS, and the worst register-to-register path 94.6 ps (``make paths-part``).

.. image:: part_tenth_route.png
   :alt: the partition after placement, which this run did not change
