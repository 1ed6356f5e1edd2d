create_clock -name clk_core -period $core_period [get_ports clk_core]

# the divider's clock gate passes every second core pulse, so clk_ctrl rises with clk_core and is high
# for half a core period; the gate is found by its cell, on its output pin
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]
if {[llength $divider_gate] != 1} {
  error "expected one clock gate for the control clock divider, found [llength $divider_gate]"
}
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins -of_objects $divider_gate -filter "direction == output"]

# functional mode, with scan shift and the test bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/osudm_top/common.sdc

# resets
# both resets are asynchronous and enter two-flop synchronizers, so only the wire to the first stage is
# bounded, to one core period, and hold is not checked
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

# chains
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# the scan outputs are read only while shifting, so in functional mode their setup check is dropped
# and their hold check kept
set_false_path -setup -to [get_ports {scan_out*}]

# a partition's scan output reaches only the next partition's scan input or the first flop of the top's
# segment, and both lead only to SI pins, which the scan flops ignore while scan_en is low (make
# scan-inputs-top), so these links keep only their hold check here
set_false_path -setup -through [get_pins -of_objects [get_cells u_part*] -filter "name =~ scan_out*"]
