set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# framer link
set_input_delay {*}$core_outside -max $rx_input [get_ports {rx_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_*}]

# cross-connect link
set_output_delay {*}$core_outside -max $tx_output [get_ports {tx_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_*}]

# AXI4-Lite and interrupt
set_input_delay {*}$ctrl_outside -max $host_delay [get_ports {axi_*} -filter "direction == input"]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {axi_*} -filter "direction == input"]
set_output_delay {*}$ctrl_outside -max $host_delay [get_ports {axi_* irq} -filter "direction == output"]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {axi_* irq} -filter "direction == output"]

# control phase
# the host samples ctrl_phase with a core-clock register of its own beside the west edge, which gets
# the same 40% of the period outside that the partitions leave their band registers
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports ctrl_phase]
set_output_delay {*}$core_outside -min 0 [get_ports ctrl_phase]


# scan control
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# tied count bits
# the partition drives the three low bits of its byte count as constant zero, so its timing view has no
# arc for them, and they are held at their value here
foreach bit {0 1 2} {
  set_case_analysis 0 [get_pins -of_objects [get_cells u_part*] -filter "name == tx_bytes\[$bit\]"]
}
