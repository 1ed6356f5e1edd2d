grade_fourth_route: the partition's control tree after the overshoot rule
========================================================================

grade_third_route's partition missed the plan's 20 ps between its two trees: ``make clock-part-1250`` read the
control tree 24.7 ps after the core tree at SS. The tree stage puts ``BUFx4`` delay buffers at the control
root until the control tree's estimated arrival passes 10 ps below the core tree's. Each buffer adds about
24 ps, and on this partition the fourth left the control tree 2.9 ps short of that target, so a fifth went in
and overshot by 21.5 ps in the estimate. The stage now stops where the control tree is within half of the
last step below the target (commit after 921127c). Revision A's partition, whose fourth buffer passes the
target, was rebuilt with the rule in a clean checkout and its DEF, GDS and database came out byte for byte as
``runs/layout_checksums.txt`` gives them.

The partition was built again with four delay buffers (``make final-part-1250`` into a build folder of its
own, ``GRADE_PART_BUILD=build/osudm_part_1250_v4``) and judged by the sign-off command on a scratch
configuration that names that folder, without a record::

   SIGNOFF FAIL part_v4 (not signed off): 28 passed; failed: record
   figures: setup_slack_ns=0.015602 hold_slack_ns=0.007788 power_mw=59.867

Every check of the layout passed, with 30 of 30 mutants; ``record`` fails only because the scratch
configuration has no row in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_third_route
     - grade_fourth_route
   * - control root delay buffers
     - 5
     - 4
   * - control tree against core tree at SS, FF (``make clock-part-1250``, at most 20 ps)
     - +24.7 ps, +9.8 ps: fail
     - -2.8 ps, -6.3 ps: pass
   * - partition tree at SS, insertion and skew
     - 198.4 ps, 36.0 ps
     - 199.6 ps, 34.8 ps
   * - setup at SS, hold at FF (sign-off)
     - +20.9 ps, +7.3 ps
     - +15.6 ps, +7.8 ps
   * - IR drop, power at TT
     - 0.729%, 59.87 mW
     - 0.729%, 59.87 mW

The partition was then moved into the grade's build folder and judged by its own configuration with the
record written (``signoff run signoff/osudm_part_1250.toml -j 4 --record``)::

   SIGNOFF PASS osudm_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.015602 hold_slack_ns=0.007788 power_mw=59.867

Its own checks pass: 8 chains of 2,890 flops, the scan inputs, 46.08% starting utilization, 10 SLVT cells
(0.05%), the four-state run of the routed netlist, 245.1 ps of worst slew, and the path lists with the
position loop at +212.5 ps (the input ports +15.6 ps, the SRAM read +23.0 ps, network 3 +49.0 ps and the
reset fan-out +164.7 ps). grade_top_first was built on grade_third_route's views; the next top takes this
partition's.

.. image:: grade_fourth_route.png
