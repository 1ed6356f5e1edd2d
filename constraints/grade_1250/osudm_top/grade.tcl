# clocks
set core_period 800

# framer and cross-connect links
set rx_input 320
set tx_output 400

# AXI4-Lite and interrupt
set host_delay 720
