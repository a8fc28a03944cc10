die 36 30

cell c0_reg 6 6
cell c1_reg 14 6
cell c2_reg 22 22
cell c3_reg 30 22
cell keep_first_reg 30 6
cell keep_second_reg 6 22
cell keep_first_out 30 10
cell alone_tie 18 14
cell keep_alone_reg 20 14

port {scan_in[0]} 0 6
port {scan_in[1]} 0 22
port {scan_out[0]} 36 6
port {scan_out[1]} 36 22
other_ports
