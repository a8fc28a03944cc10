die 40 36

cell a_reg 4 3
cell b_reg 20 3
cell c_reg 30 3
cell d_reg 4 33
cell e_reg 20 33
cell f_reg 30 33

port {scan_in[0]} 0 3
port {scan_in[1]} 0 33
port {scan_out[0]} 40 3
port {scan_out[1]} 40 20
other_ports
