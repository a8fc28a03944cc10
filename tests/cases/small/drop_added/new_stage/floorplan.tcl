# The released placement, with ns_reg beside n1_reg
die 60 40

cell a0_reg 10 10
cell a1_reg 10 18
cell a2_reg 10 26

cell m0_reg 30 10
cell m1_reg 30 18
cell m2_reg 30 26

cell n0_reg 50 10
cell n1_reg 50 18
cell n2_reg 50 26
cell ns_reg 52 18

port {scan_in[0]} 10 0
port {scan_out[0]} 10 40
port {scan_in[1]} 30 0
port {scan_out[1]} 30 40
port {scan_in[2]} 50 0
port {scan_out[2]} 50 40
other_ports
