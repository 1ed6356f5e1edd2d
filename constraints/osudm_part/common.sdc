set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# between the two clocks
# the top brings clk_core and clk_ctrl to the pins on two trunks of their own, about 400 ps long at the
# slow corner, whose 5% derate this level cannot see, and lets them differ by up to 10 ps, so paths
# between the clocks keep 50 ps more in both checks
foreach {from to} {clk_core clk_ctrl clk_ctrl clk_core} {
  set_clock_uncertainty -setup 77 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 58 -from [get_clocks $from] -to [get_clocks $to]
}

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# the fakeram macros have only a typical view, so their delays get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# framer link
set_input_delay {*}$core_outside -max $rx_input [get_ports {rx_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_*}]

# cross-connect link
set_output_delay {*}$core_outside -max $tx_output [get_ports {tx_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_*}]

# south band registers
# the band register beside the partition takes its clock-to-output and the wire to the pin, which each
# grade's budget covers, and the partition keeps the rest for the reset and request fan-out behind the pin
set_input_delay {*}$core_outside -max $band_core_input [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$ctrl_outside -max $band_ctrl_input [get_ports {rst_ctrl_n spine_req_*}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {rst_ctrl_n spine_req_*}]
set_output_delay {*}$ctrl_outside -max $band_ctrl_output [get_ports {spine_rsp_* alarm*}]
set_output_delay {*}$ctrl_outside -min $band_output_hold [get_ports {spine_rsp_* alarm*}]

# scan control
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
