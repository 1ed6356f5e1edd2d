# clocks
set core_period 888.8
set ctrl_period 1777.6

# framer and cross-connect links
set rx_input 395
set tx_output 485

# band registers beside the partition, 40% of their clock's period outside
set band_core_input [expr {0.4 * $core_period}]
set band_ctrl_input [expr {0.4 * $ctrl_period}]
set band_ctrl_output [expr {0.4 * $ctrl_period}]
set band_output_hold 0

# scan inputs keep their setup check in functional mode
set scan_in_setup 1
