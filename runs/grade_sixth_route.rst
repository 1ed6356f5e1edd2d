grade_sixth_route: the grade's partition with the control clock's band ports at 40% of its period
================================================================================================

grade_top_third's top took 388.2 ps on ``spine_req_*`` against the partition's 370 ps and captured the
responses at FF up to 38.2 ps after the mean arrival against the partition's 30 ps. The top's flow does not time
those control-clock paths against the partition's share (they have about 1,150 ps of slack), and their cells
moved by tens of ps between two builds. The control clock's band budgets went back to 40% of its period,
640 ps each way, and the responses' hold at the partition to 50 ps after the mean arrival (commit 8fa016f).

The partition was built again from the floorplan (``make final-part-1250``, 8 threads) and judged with its
record written (``signoff run signoff/osudm_part_1250.toml -j 4 --record``)::

   SIGNOFF PASS osudm_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=59.87 period_ns=0.8 setup_slack_ns=0.00747 hold_slack_ns=0.007317 ...

Hold repair took 1,321 cells in the tree stage against 1,287 before, the difference on the responses and
alarms for their later hold window.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_fifth_route (370, 280, -30 ps)
     - grade_sixth_route (640, 640, -50 ps)
   * - setup at SS, hold at FF (sign-off)
     - +7.6 ps, +7.2 ps
     - +7.5 ps, +7.3 ps
   * - worst ``rx_*`` input path (470 ps)
     - +7.6 ps
     - +7.5 ps
   * - spine requests, responses and alarms (``make paths-part-1250``)
     - +935.5 ps, +1,148 ps
     - +666.6 ps, +550.8 ps
   * - position loop, SRAM read, network 3, reset fan-out
     - +210.8, +21.9, +51.0, +163.2 ps
     - +213.7, +19.7, +51.4, +172.2 ps
   * - partition tree at SS, insertion and skew; control against core at SS, FF
     - 200.1 ps, 36.0 ps; -2.3 ps, -5.9 ps
     - 199.4 ps, 35.2 ps; -2.6 ps, -6.2 ps
   * - IR drop on VDD, power at TT
     - 0.729%, 59.87 mW
     - 0.729%, 59.87 mW
   * - SLVT cells
     - 25 (0.12%)
     - 25 of 20,986 (0.12%)

Every own check of the partition passes: ``make scan-part-1250`` (8 chains, 2,890 flops), ``make
scan-inputs-part-1250``, ``make util-part-1250`` (46.08%), ``make slew-part-1250`` (232.8 ps at SS), ``make
clock-part-1250``, ``make fourstate-netlist-1250``, and the sign-off command's own: 30 of 30 mutants and 20 of
20 in control, 100% of lines and branches, IR 0.729% on VDD. Its views pass the view check. The top built on
it is the next run.

.. image:: grade_sixth_route.png
