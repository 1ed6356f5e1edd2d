# clocks
set core_period 800
set ctrl_period 1600

# framer and cross-connect links
# the top's budgets of 320 and 400 ps, and its buffers and wire to the pins with 5% more, rounded up to 10 ps:
# rx_* as measured on the grade's own routed top (make top-side-delays-1250, run grade_top_second: 141.7 ps
# at SS, hold buffers for the fast corner most of it), tx_* as measured on revision A's (40.7 ps)
set rx_input 470
set tx_output 450

# band registers beside the partition
# the top's side as measured on revision A's top (378.9, 316.7 and 262.7 ps at SS) with 5% more, rounded up
# to 10 ps; the control inputs as measured on the grade's own top (spine_req_* 343.6 ps, run
# grade_top_second), whose band stages drive them from small cells across 1,600 ps of slack;
# the core reset takes its last stage inside the partition, so its pin reaches one flop, and is fed from the
# band stage one partition further west, so its budget carries one partition pitch of wire more
set band_core_input 450
set band_ctrl_input 370
set band_ctrl_output 280

# the top's band registers capture the responses and alarms up to 25.3 ps after the mean arrival at FF
set band_output_hold -30

# scan inputs lead only to SI pins, so functional mode keeps their hold check alone
set scan_in_setup 0
