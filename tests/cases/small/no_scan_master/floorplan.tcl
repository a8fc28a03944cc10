die 24 20

cell f0_reg 4 6
cell f1_reg 10 6
cell f2_reg 16 6
cell left_reg 10 12

port {scan_in[0]} 0 8
port {scan_out[0]} 24 8
other_ports
