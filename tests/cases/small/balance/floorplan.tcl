die 36 36

cell b0_reg 6 6
cell b1_reg 16 6
cell b2_reg 28 8
cell b3_reg 8 18
cell b4_reg 26 20
cell b5_reg 10 30
cell b6_reg 24 30

port {scan_in[0]} 0 6
port {scan_in[1]} 0 18
port {scan_in[2]} 0 30
port {scan_out[0]} 36 6
port {scan_out[1]} 36 18
port {scan_out[2]} 36 30
other_ports
