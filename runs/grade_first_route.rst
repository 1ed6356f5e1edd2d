grade_first_route: revision C at 800 ps, first placement and route
==================================================================

Revision C's RTL was synthesized and laid out again with the grade's periods, budgets of 150 ps at the band
ports and otherwise the 1.125 GHz flow settings unchanged (``make final-part-1250`` at commit fea9cb9, with the
scan inputs' functional setup check dropped). The point was to see where 800 ps binds before any setting
changed.

Placement
---------

The placed partition met 800 ps with ideal clocks, and global route had no overflow::

   setup at slow: worst 5.9 ps, total 0.0 ps
   hold at fast: worst -60.3 ps, total -9167.4 ps
   position loop (32 registers matching *delineator*position*)
        303.4      8  u_delineator/candidate_position[1]$_SDFFE_PN0P_/QN -> u_delineator/candidate_position[7]$_SDFFE_PN0P_/D
   cells 18846 without taps and macros, scan flops 2889
   SLVT share 0.0%
   utilization 48.0% of the core, cells, taps and macros
   global route (resource, demand, usage, overflow, max H/V overflow): Total 1178771 207830 17.63% 0 / 0 / 0

The worst paths are the SRAM lookup of edge 7, from the state macro's ``rd_out`` to ECO 2's spare-bit
write-back (``u_state_ram*/write_data_q[32]``, 13 cells, +5.9 ps) and to ``decision_error[0]`` (+23.4 ps),
then the host port's request address into the counter macros' address flops (+79.9 ps). The path lists by
class (``make paths-placed-part-1250``) put the position loop at +226.3 ps, network 3 at +101.9 ps, network 2
at +165.3 ps and network 1 at +203.3 ps. Unrepaired hold at FF was -60.3 ps, at scan inputs and at the SRAM
inputs, which the tree stage repairs.

Route and sign-off
------------------

The flow's own figures after each stage, at SS for setup and FF for hold (the flow's hold view adds 12 ps
between the clocks and 12 ps at the SRAM clock pins to what sign-off uses):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF), flow
   * - tree, after repair
     - +3.6 ps
     - -14.5 ps
   * - global route, after repair
     - +5.1 ps
     - -45.6 ps
   * - detailed route, extracted
     - +13.0 ps
     - -59.7 ps

The routed partition had no router violation, 36 SLVT cells and 20,904 placed cells. It was then judged by
the sign-off command against the grade's budgets as derived from the top (a scratch configuration that
names this build, ``--only`` the layout and timing checks)::

   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.20401 ns (at least 0), rst_core_n to u_config_ram1/write_data_q[23]$_DFF_P_/D; 701 of 6097 endpoints miss
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk_core to clk_ctrl: no bound on the paths to u_host_port_ctrl/pending$_SDFF_PP0_/SI, ...
   figures: hold_slack_ns=0.005995 ir_drop_pct=0.728 power_mw=59.906 clock_skew_ns=0.019856 drc_violations=0

Everything else passed, the grid, IR drop, clocks, electrical rules and routing among them.

Diagnosis and changes
---------------------

- **Reset fan-out.** With the measured top side of 378.9 ps the partition keeps 800 - 450 - 27 = 323 ps for
  its core reset, whose deepest path through the table clear to the configuration macros' write data takes
  about 514 ps. Design review G1 allows no extra stage, so ``grade/1250_rtl.patch`` moves the band's last
  core reset stage into the partition (plan, section Speed grade 1.25 GHz). The bench passes on the patched
  RTL with the same figures (23.872 bytes a cycle, 9 cycles, 12,487 cycles).
- **Scan inputs into clk_ctrl.** A false path from ``scan_in`` removes the bound that sign-off wants on every
  crossing, and ``scan_in[0]`` reaches SI pins of ``u_host_port_ctrl``. The functional mode now gives the
  scan inputs a second cycle for setup and keeps hold on the first, on the same proof
  (``make scan-inputs-part``).
- **Budgets.** Every band budget was replaced by the measured top side with 5% (plan, Port budgets).

The flow's settings needed no change for 800 ps. The next run is grade_second_route.

.. image:: grade_first_route.png
