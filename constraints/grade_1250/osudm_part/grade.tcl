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
# the core reset: the top's side as measured on revision A's top (378.9 ps at SS) with 5% more, rounded up to
# 10 ps; it takes its last stage inside the partition, so its pin reaches one flop, and is fed from the band
# stage one partition further west, so its budget carries one partition pitch of wire more.
# The control clock's band ports keep 40% of its period, as at 1.125 GHz: the grade's tops took 316.7 to
# 388.2 ps on spine_req_* (make top-side-delays-1250, runs grade_top_second and grade_top_third) from band
# stages that drive them from small cells across 1,600 ps of slack, and up to 258.3 ps on the alarms
set band_core_input 450
set band_ctrl_input 640
set band_ctrl_output 640

# the top's band registers capture the responses and alarms up to 38.2 ps after the mean arrival at FF (run
# grade_top_third), so their hold check at the partition starts 50 ps after it
set band_output_hold -50

# scan inputs lead only to SI pins, so functional mode keeps their hold check alone
set scan_in_setup 0
