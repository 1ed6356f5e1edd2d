# clocks
set core_period 888.8

# framer and cross-connect links
set rx_input 355
set tx_output 445

# AXI4-Lite and interrupt
set host_delay 800
