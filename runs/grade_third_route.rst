grade_third_route: the grade's partition signed off
===================================================

The partition was built once more from the committed constraints, with the scan inputs' second setup cycle
counted on the capturing clock (``make final-part-1250`` at commit 360f677), and judged by the sign-off
command with its record written (``signoff run signoff/osudm_part_1250.toml -j 4 --record``)::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS osudm_part_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.020942 hold_slack_ns=0.007274 power_mw=59.872 synth_cells=19362

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
   * - placement, ideal clocks
     - +1.1 ps
     - not repaired
   * - tree, after repair (1,307 hold cells)
     - +1.3 ps
     - +7.7 ps, flow
   * - global route, after repair (191 hold cells)
     - +6.0 ps
     - +9.6 ps, flow
   * - detailed route, flow extraction
     - +17.3 ps
     - -4.5 ps, flow
   * - sign-off
     - +20.9 ps
     - +7.3 ps

The flow's hold figures carry the 12 ps that its view adds between the clocks and at the SRAM clock pins.

Figures of the sign-off run and the own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - grade_third_route
   * - bench, throughput and latency
     - 23.8 bytes a cycle, 13 cycles
     - 23.872, 9 (12,487 cycles)
   * - mutants, coverage
     - 26 of 30 and 14 of 20, 90%
     - 30 of 30 and 20 of 20, 100% of lines and branches
   * - cells, synthesis and placed
     - at most 39,000
     - 19,362 and 20,981
   * - starting utilization
     - 46%
     - 46.08% (``make util-part-1250``)
   * - SLVT share
     - at most 35%
     - 10 of 20,981 cells, 0.05% (``make slvt-part-1250``)
   * - partition tree at SS, insertion and skew
     - 595 ps, 100 ps
     - 203.3 ps, 22.0 ps (sign-off ``clocks``)
   * - clock-pin slew at TT
     - at most 60 ps
     - 37.6 ps
   * - static IR drop
     - 2%
     - 0.729% on VDD, 0.679% on VSS
   * - power at TT on the workload at 800 ps
     -
     - 59.87 mW
   * - DRC, routing, LVS (traced)
     - clean
     - 0, 0, pass
   * - scan chains
     - every scan flop
     - 8 chains, 2,890 of 2,890 (``make scan-part-1250``)
   * - scan inputs in functional mode
     - only SI pins
     - pass (``make scan-inputs-part-1250``)
   * - four-state runs, RTL and routed netlist
     - no unknown output
     - pass (``make fourstate-1250``, ``make fourstate-netlist-1250``)

The partition has one scan flop more than revision C, the reset stage of the grade's patch. The worst path of
each class at SS on the sign-off parasitics (``make paths-part-1250``):

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Worst path
   * - input ports (450 ps outside)
     - +20.9 ps
     - ``rx_data[145]`` to ``u_rx_register/word_data[145]``
   * - SRAM read (edge 7)
     - +22.2 ps
     - state macro to ``u_sequence_check/decision_error[0]``
   * - byte select network 3
     - +49.7 ps
     - ``u_realigner/word_index[0]`` to ``selected_data[6]``
   * - control to core clock
     - +87.7 ps
     - ``u_host_port_ctrl/request_address[11]`` to ``u_counter_ram0/enable_q``
   * - output ports (450 ps outside)
     - +147.4 ps
     - ``u_tx_register/tx_data[179]``
   * - byte select networks 2 and 1
     - +166.4 ps, +167.1 ps
     - the aligner's window and the compactor's packed bytes
   * - reset fan-out, from the partition's reset stage
     - +167.8 ps
     - ``core_reset_n`` to ``u_tx_register/tx_data[0]``
   * - core to control clock
     - +190.6 ps
     - ``u_delineator/state[1]`` to ``u_host_port_ctrl/alarm[0]``
   * - position loop, at least 80 ps
     - +208.5 ps
     - ``u_delineator/candidate_address[2]`` to ``candidate_address[4]``
   * - offset loop
     - +313.8 ps
     - ``u_aligner/end_lane[5]`` to ``end_lane[4]``
   * - spine requests, responses and alarms
     - +963.8 ps, +1,152.8 ps
     - on ``clk_ctrl``

The worst slew is 248.0 ps against 320 ps (``make slew-part-1250``).

.. image:: grade_third_route.png
