# Falling-edge cells on the right, the clk_a column on the left, clk_b in the middle
die 40 40

cell f0_reg 30 6
cell f1_reg 30 8
cell h0_reg 34 6
cell h1_reg 34 8

cell a0_reg 6 6
cell a1_reg 6 8
cell a2_reg 6 10
cell a3_reg 6 12
cell a4_reg 6 14
cell a5_reg 6 16
cell shadow0_reg 10 20
cell shadow1_reg 10 22
cell u_gate_tie 2 24
cell u_icg 4 24
cell g0_reg 6 26
cell g1_reg 6 28

cell b0_reg 22 14
cell b1_reg 22 16
cell b2_reg 22 18
cell b3_reg 22 20
cell bist0_reg 22 24
cell bist1_reg 22 26

cell u_so_tie 34 30
cell u_so_buf 36 30

port {scan_in[0]} 0 10
port {scan_in[1]} 0 30
port {scan_out[0]} 40 10
port {scan_out[1]} 40 30
other_ports
