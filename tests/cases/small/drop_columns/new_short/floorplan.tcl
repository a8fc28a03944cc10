# The released placement without c0_reg, c1_reg and c3_reg, and with the
# fourth column 10 um nearer the middle one, so that no two donors tie in wire
die 100 30

cell a0_reg 10 8
cell a1_reg 10 12
cell a2_reg 10 16
cell a3_reg 10 20

cell b0_reg 30 8
cell b1_reg 30 12
cell b2_reg 30 16
cell b3_reg 30 20

cell c2_reg 50 16

cell d0_reg 60 8
cell d1_reg 60 12
cell d2_reg 60 16
cell d3_reg 60 20

cell e0_reg 90 8
cell e1_reg 90 12
cell e2_reg 90 16
cell e3_reg 90 20

port {scan_in[0]} 10 0
port {scan_out[0]} 10 30
port {scan_in[1]} 30 0
port {scan_out[1]} 30 30
port {scan_in[2]} 50 0
port {scan_out[2]} 50 30
port {scan_in[3]} 70 0
port {scan_out[3]} 70 30
port {scan_in[4]} 90 0
port {scan_out[4]} 90 30
other_ports
