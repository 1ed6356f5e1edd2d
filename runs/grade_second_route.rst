grade_second_route: reset stage in the partition, measured budgets
==================================================================

The partition of grade_first_route was built again with the changes that its sign-off called for
(``make final-part-1250`` with commit 1ae0abe's constraints and RTL patch): every band budget from the top's
side as measured, the core reset's last stage inside the partition, and the scan inputs without their
functional setup check. The flow's settings were those of grade_first_route.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_first_route
     - grade_second_route
   * - setup at SS, placed, ideal clocks
     - +5.9 ps
     - +2.6 ps
   * - position loop at SS, placed
     - +303.4 ps
     - +299.7 ps
   * - hold buffers, tree stage and global route
     - 1,251 and 152
     - 1,197 and 162
   * - setup at SS, flow extraction
     - +13.0 ps
     - +5.1 ps
   * - setup at SS, sign-off
     - -204.0 ps (reset fan-out), 701 endpoints
     - +5.1 ps
   * - hold at FF, sign-off
     - +6.0 ps
     - -778.2 ps at four scan inputs, +3.6 ps elsewhere
   * - ``constrained``
     - fail, crossings from ``scan_in``
     - pass
   * - SLVT cells
     - 36
     - 26

The sign-off command (``--only`` the function, equivalence and timing checks, on a scratch configuration
that names this build, with the scan inputs' multicycle paths of the next commit) passed ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``constrained``, ``structure`` and
``clocks``, so the reset patch is equivalent at the gates and the crossings from ``scan_in`` are bounded::

   FAIL  slack        33 of 36 items passed
         fail hold/func/FF: -0.77824 ns (at least 0), scan_in[1] to u_host_port_ctrl/req$_SDFF_PP0_/SI; 4 of 6107 endpoints miss
   figures: period_ns=0.8 setup_slack_ns=0.005068 hold_slack_ns=-0.77824 multicycles=3

Cause and fix
-------------

The scan inputs' second setup cycle was written as ``set_multicycle_path -setup 2`` and ``-hold 1``. The setup
multiplier counts periods of the capturing clock and the hold multiplier of the launching one, so on the
four paths from ``scan_in`` (a ``clk_core`` input) to SI pins of ``clk_ctrl`` flops the hold check moved one
control period, 1,600 ps, forward and back only 800 ps, and asked for 778 ps more delay. The hold multiplier
now counts the capturing clock as well (``-hold -end 1``). This layout was built with the false path of commit 1ae0abe,
whose hold check is the same. Timed again with the corrected constraints it keeps +21.8 ps of hold at FF on
the four paths and +3.6 ps over the partition. grade_third_route builds the partition again from the
committed constraints, so that every stage follows them.
