# clocks
set core_period 888.8
set ctrl_period 1777.6

# framer and cross-connect links
# the top's budgets of 355 and 445 ps, and its buffers and wire to the pins as measured on revision A's routed
# top (make top-side-delays: 115.8 and 40.7 ps at SS) with 5% more, rounded up to 10 ps
set rx_input 480
set tx_output 490

# band registers beside the partition
# the core reset as measured on the same top (378.9 ps at SS) with 5% more, rounded up to 10 ps. The control
# clock's band ports keep 40% of that clock's period
set band_core_input 400
set band_ctrl_input [expr {0.4 * $ctrl_period}]
set band_ctrl_output [expr {0.4 * $ctrl_period}]

# the top's band registers capture the responses and alarms up to 25.3 ps after the mean arrival at FF, so
# their hold check at the partition starts 30 ps after it
set band_output_hold -30

# scan inputs lead only to SI pins, so functional mode keeps their hold check alone. A chain's link from the
# previous partition leaves a lockup latch that opens on the falling edge, later than the reset's budget
set scan_in_setup 0
