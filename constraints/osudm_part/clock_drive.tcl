# the top's trunks end at the partition's clock pins in SLVT BUFx16f buffers, while the sign-off
# constraints drive every port with a BUFx2; the flow builds, calibrates and repairs the trees against
# the top's own driver, and the partition's clock report reads them the same way
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y [get_ports {clk_core clk_ctrl}]
