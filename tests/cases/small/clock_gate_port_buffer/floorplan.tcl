die 30 24

cell input1 6 22
cell gate_tie 10 4
cell gate_icg 12 4
cell kept_icg 18 4
cell g0_reg 8 10
cell g1_reg 12 10
cell g2_reg 16 10
cell k0_reg 20 10
cell u0_reg 12 16

port {scan_in[0]} 0 12
port {scan_out[0]} 30 12
port test_mode 6 24
other_ports
