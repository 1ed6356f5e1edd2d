# clocks
set core_period 800
set ctrl_period 1600

# framer and cross-connect links, the top's budgets and its 40 ps to the pins
set rx_input 360
set tx_output 440

# band registers beside the partition
set band_core_input 150
set band_ctrl_input 150
set band_ctrl_output 150

# scan inputs lead only to SI pins, so functional mode keeps their hold check alone
set scan_in_setup 0
