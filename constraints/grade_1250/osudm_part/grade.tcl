# clocks
set core_period 800
set ctrl_period 1600

# framer and cross-connect links
# the top's budgets of 320 and 400 ps, and its buffers and wire to the pins as measured on revision A's
# routed top (make top-side-delays: 115.8 and 40.7 ps at SS) with 5% more, rounded up to 10 ps
set rx_input 450
set tx_output 450

# band registers beside the partition
# the top's side as measured there (378.9, 316.7 and 262.7 ps at SS) with 5% more, rounded up to 10 ps;
# the core reset takes its last stage inside the partition, so its pin reaches one flop, and is fed from the
# band stage one partition further west, so its budget carries one partition pitch of wire more
set band_core_input 450
set band_ctrl_input 340
set band_ctrl_output 280

# the top's band registers capture the responses and alarms up to 25.3 ps after the mean arrival at FF
set band_output_hold -30

# scan inputs lead only to SI pins, so functional mode keeps their hold check alone
set scan_in_setup 0
