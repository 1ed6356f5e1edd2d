# instance and the cell it takes, in the signed-off partition of every revision
# the core reset's first two buffers behind rst_core_n, in SLVT: with the reset at 400 ps the fan-out to
# u_host_port_core/sync_losses[12] missed setup at SS by 4.7 ps, and these two swaps give every reset path
# more than 35 ps
input1 BUFx3_ASAP7_75t_SL
place1508 BUFx3_ASAP7_75t_SL
