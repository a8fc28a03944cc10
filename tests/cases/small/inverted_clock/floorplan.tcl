# The cells behind the inverter sit between the SDFL cells and the clk_b
# cells, where a distance-driven order ends the falling run.
die 40 30

cell clk_a_inv 2 4
cell fa0_reg 6 12
cell fa1_reg 6 16
cell fi0_reg 18 12
cell fi1_reg 18 16
cell rb0_reg 30 12
cell rb1_reg 30 16

port {scan_in[0]} 0 14
port {scan_out[0]} 40 14
other_ports
