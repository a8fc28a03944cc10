die 30 24

cell gate_tie 10 4
cell gate_icg 12 4
cell g0_reg 8 10
cell g1_reg 12 10
cell g2_reg 16 10
cell u0_reg 10 16
cell u1_reg 14 16

port {scan_in[0]} 0 12
port {scan_out[0]} 30 12
other_ports
