grade_fifth_route: the grade's partition under the budgets derived from its own top
==================================================================================

grade_top_second's top took 141.7 ps from the ``rx_*`` ports to the partition pins and 343.6 ps on
``spine_req_*`` (``make top-side-delays-1250``), 11.7 and 3.6 ps more than the partition's budgets of 450 and
340 ps left it. Four of the five cells on the worst ``rx_*`` bit are hold buffers that the top adds for the
fast corner, so the top's side cannot shrink without moving that hold delay. The plan's rule (the top's side
measured, 5% added, rounded up to 10 ps) was applied again to that top: ``rx_*`` 470 ps and the control
inputs 370 ps (commit 705370e). At 450 ps the partition's worst ``rx_*`` path had +15.6 ps at SS behind two
hold cells while its own fast-corner hold had +64.8 ps, so the tighter setup window had room.

The partition was built again from the floorplan with the new constraints (``make final-part-1250``, commit
705370e, 8 threads) and judged with its record written (``signoff run signoff/osudm_part_1250.toml -j 4
--record``)::

   SIGNOFF PASS osudm_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=59.867 period_ns=0.8 setup_slack_ns=0.007574 hold_slack_ns=0.007203 ...

The flow read -8.0 ps at SS after global routing and +3.6 ps once extracted after detailed routing; global
routing had no overflow and detailed routing no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - grade_fourth_route (450 and 340 ps)
     - grade_fifth_route (470 and 370 ps)
   * - setup at SS, hold at FF (sign-off)
     - +15.6 ps, +7.8 ps
     - +7.6 ps, +7.2 ps
   * - worst ``rx_*`` input path (``make paths-part-1250``)
     - +15.6 ps
     - +7.6 ps (``rx_data[104]``)
   * - position loop, SRAM read, network 3, reset fan-out
     - +212.5, +23.0, +49.0, +164.7 ps
     - +210.8, +21.9, +51.0, +163.2 ps
   * - spine requests
     - +965.9 ps
     - +935.5 ps
   * - partition tree at SS, insertion and skew (``make clock-part-1250``)
     - 199.6 ps, 34.8 ps
     - 200.1 ps, 36.0 ps
   * - control tree against core tree at SS, FF (at most 20 ps)
     - -2.8 ps, -6.3 ps
     - -2.3 ps, -5.9 ps
   * - IR drop on VDD, power at TT
     - 0.729%, 59.87 mW
     - 0.729%, 59.87 mW
   * - SLVT cells (``make slvt-part-1250``)
     - 10 (0.05%)
     - 25 of 20,949 (0.12%)

Every own check of the partition passes: ``make scan-part-1250`` (8 chains, 2,890 flops), ``make
scan-inputs-part-1250``, ``make util-part-1250`` (46.08%), ``make slew-part-1250`` (239.0 ps at SS),
``make clock-part-1250``, ``make fourstate-netlist-1250``, and the sign-off command's own: 30 of 30 mutants
and 20 of 20 in control, 100% of lines and branches, IR 0.729% on VDD and 0.679% on VSS. The partition's
views (``make handoff-part-1250``) pass the view check, and their clock tree paths equal the sink list's
(``scripts/clock_tree_paths.py``).

A clean clone of commit 59a1ceb built the partition again (``make final-part-1250``): its final DEF and GDS
had the same sums (``bf61917d...`` and ``b15a9908...``), and its database differed only in bytes that neither
carries, as ``make checksums`` allows. The top built on it is run ``grade_top_third``.

.. image:: grade_fifth_route.png
