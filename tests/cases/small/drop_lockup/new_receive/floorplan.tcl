# The released placement without rm0_reg, and with p2_reg moved next to the
# end of the mixed column
die 64 44

cell p0_reg 8 8
cell p1_reg 8 15
cell p2_reg 58 34
cell p3_reg 8 29
cell p4_reg 8 36

cell q0_reg 30 8
cell q1_reg 30 13
cell q2_reg 30 18
cell q3_reg 30 23
cell q4_reg 30 28

cell fa0_reg 56 6
cell fa1_reg 56 12
cell rm1_reg 56 27

port {scan_in[0]} 56 0
port {scan_out[0]} 56 44
port {scan_in[1]} 8 0
port {scan_out[1]} 8 44
port {scan_in[2]} 30 0
port {scan_out[2]} 30 44
other_ports
