create_clock -name clk_core -period $core_period [get_ports clk_core]

# the top's clock gate passes every second core pulse, so the control clock is high for half a core period
create_clock -name clk_ctrl -period $ctrl_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk_ctrl]

# functional mode, with scan shift and the test bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/osudm_part/common.sdc

# chains
set_input_delay {*}$core_outside -max $band_core_input [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max $band_core_input [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# a scan output reaches only the next partition's scan input, whose data the scan flops ignore while scan_en
# is low, so in functional mode its setup check is dropped and its hold check kept
set_false_path -setup -to [get_ports {scan_out*}]

# scan inputs
if {!$scan_in_setup} {
  # a scan input reaches only SI pins, which the scan flops ignore while scan_en is low (make scan-inputs-part),
  # so in functional mode its setup check gets a second cycle of the capturing clock and its hold check stays
  # on the first; a false path would leave the crossings into clk_ctrl without a bound
  set_multicycle_path -setup 2 -from [get_ports {scan_in*}]
  set_multicycle_path -hold -end 1 -from [get_ports {scan_in*}]
}
