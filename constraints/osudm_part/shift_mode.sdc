set core_period 10000
set ctrl_period 10000

# scan shift at 100 MHz: the top's clock gate is held open, so both clocks are the shift clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctrl -period $ctrl_period [get_ports clk_ctrl]

# shift mode, with scan enabled and the test bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# band registers on the shift clock
set band_core_input [expr {0.4 * $core_period}]
set band_ctrl_input [expr {0.4 * $ctrl_period}]
set band_ctrl_output [expr {0.4 * $ctrl_period}]

source constraints/osudm_part/common.sdc

# chains
# each chain ends in a low-phase lockup latch that launches on the falling edge, so the neighbour's
# scan input arrives after half a period and the top's band takes up to a further 10%
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]
