set core_period 10000

# scan shift at 100 MHz: test_mode holds the divider's gate open, so clk_ctrl follows clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate for the control clock divider, found [llength $divider_gate]"
}
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 1 \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

# shift mode, with scan enabled and the test bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/osudm_top/common.sdc

# resets
# test mode bypasses the synchronizers and the tester drives the reset pins with the shift clock, so
# they get the same 40% of the period outside as scan enable
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {rst_core_n rst_ctrl_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {rst_core_n rst_ctrl_n}]

# chains
# each chain ends in a low-phase lockup latch that launches on the falling edge, so scan_out is given
# 40% of the period outside and scan_in 60%, as at the partitions
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]
