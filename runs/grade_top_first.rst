grade_top_first: the grade's top on the partition of grade_third_route
======================================================================

The top was built from revision C's top RTL with the grade's reset patch, around the views of
grade_third_route's partition (``make handoff-part-1250 final-top-1250`` at commit 921127c), with the first
form of the trunk trim, and judged by the sign-off command with its record written
(``signoff run signoff/osudm_top_1250.toml -j 4 --record``) and by the own checks of the top.

::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS osudm_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0 hold_slack_ns=0.011433 power_mw=484.71 synth_cells=2821

Setup is 0 ps through latch borrowing into the lockup latches, as at 1.125 GHz. Hold is +11.4 ps at FF, the
static IR drop 0.747% on VDD against the top's 1% (``make ir-sum-1250``: 0.729% + 0.747% = 1.476% of the 3%),
power 484.71 mW at TT on the workload at 800 ps, and 29 of 30 mutants were caught, with 20 of 20 control
mutants and 100% coverage. The survivor is bit 1 of the delineator's loaded failure count inverted, the
survivor of revisions B and C, whose delineator this grade keeps; ``make mutant-proof`` proves that it
changes no output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
   * - placement, ideal clocks
     - 0.0 ps (latch borrowing into the lockup latches)
     - -11.5 ps, not repaired
   * - global route, after repair
     - -20.7 ps, one endpoint
     - +12.2 ps
   * - detailed route, flow extraction
     - -0.3 ps, one endpoint
     - +9.5 ps
   * - after the trim, flow extraction
     - 0.0 ps (latch borrowing, 44 ps of the 351 ps allowed left)
     -

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing-1250``
     - pass: setup 0 ps within the top (latch borrowing), +15.4 ps top to partition, +22.3 ps within a partition; hold +7.3 ps within a partition, +21.7 ps partition to top, +26.4 ps top to partition
   * - ``make clock-top-1250``
     - **fail**: ``clk_core`` 581.3 ps and 83.1 ps, ``clk_ctrl`` 586.5 ps and 40.6 ps at SS, top registers within 4.2 ps of the partitions' (R7), but the trunks differ by +4.6 to +14.2 ps at SS, over 10 ps at five partitions, and by -2.6 to +5.5 ps at FF
   * - ``make scan-top-1250``, ``make scan-inputs-top-1250``
     - pass: 8 chains, 24,037 of 24,037 flops (eight more than revision C, the partitions' reset stages)
   * - ``make util-top-1250``, ``make slvt-top-1250``
     - pass: 38.19% starting utilization as at 1.125 GHz, 167 SLVT cells of 177,700 (0.09%)
   * - ``make top-side-delays-1250``
     - the top's side against the partition's budgets: ``rst_core_n`` 340.7 ps (450), ``rst_ctrl_n`` 282.5 ps and ``spine_req_*`` 311.4 ps (340), ``spine_rsp_*`` 133.8 ps and ``alarm`` 236.5 ps (280), ``tx_*`` 38.7 ps (50); ``rx_*`` **141.6 ps** against the 130 ps beside the framer's 320 ps

Trunk trim
----------

The first trim timed the offset between the trunks at each partition's clock pins with the top's own views
and the flow's extraction, and its seven swaps of SLVT repeaters to LVT took the largest offset it saw from
16.6 ps to 6.2 ps. The clock report reads the offsets at the first cell behind each pin, with the partitions
flat and their parasitics, and there the control trunk came out about 8 ps later at SS and 4.5 ps later at FF
than the trim had seen, and a swap weighed 6.2 ps where the trim had counted 4, so the trim pushed the
offsets past 10 ps. The trim now times every swap in sta on the whole block, as the clock report does. On a
copy of this routed top, with the flow's extraction of the top, the six swaps that this run kept read
4.62, 8.23, 14.16, 10.45, 9.14, 11.90, 12.15 and 10.70 ps at SS, against 4.6, 8.2, 14.2, 10.4, 9.1, 11.9, 12.1 and
10.7 ps in ``make clock-top-1250``. Before any swap the same view reads -9.27 to +0.72 ps, within 10 ps already.
The reworked trim, run on that copy (``make trim-top-1250`` on a scratch folder), chose two swaps and read
the offsets after them at -2.2 to +5.9 ps at SS and -5.9 to +3.3 ps at FF, as its sum of single swaps had
predicted. A swap moves FF about half as far as SS while the offsets at FF are close to those at SS, so the
trim cannot bring both corners within the plan's aim of 5 ps here. The top has not yet been built with it.

Framer side
-----------

Hold buffers on the ``rx_*`` paths of this top take 141.6 ps from the top's port to the pins, against the
115.8 ps of revision A's top from which the partition's 450 ps budget was derived. Flat timing passes with
+15.4 ps into ``u_part0``, so the block meets 800 ps on this path, but the budget split is not met. The partition
has +20.9 ps on its ``rx_register`` paths, so its budget can take about 20 ps more.

.. image:: grade_top_first.png
