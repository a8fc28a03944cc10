# The released placement, with the renamed a1_q_reg among the cells of the
# last chain
die 120 30

cell a0_reg 5 15
cell a1_q_reg 100 18
cell a2_reg 25 15
cell a3_reg 35 15

cell m0_reg 45 15
cell m1_reg 55 15
cell m2_reg 65 15
cell m3_reg 75 15

cell b0_reg 85 15
cell b1_reg 95 15
cell b2_reg 105 15
cell b3_reg 115 15

port {scan_in[0]} 5 0
port {scan_out[0]} 35 30
port {scan_in[1]} 45 0
port {scan_out[1]} 75 30
port {scan_in[2]} 85 0
port {scan_out[2]} 115 30
other_ports
