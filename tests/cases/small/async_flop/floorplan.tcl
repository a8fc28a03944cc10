die 24 20

cell set_tie 8 12
cell r0_reg 4 6
cell r1_reg 10 6
cell r2_reg 16 6
cell status_reg 10 12

port {scan_in[0]} 0 8
port {scan_out[0]} 24 8
other_ports
