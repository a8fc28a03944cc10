# The flops stay where they were, so s2_reg now stands where s1_reg stood
die 44 56

cell s0_reg 10 8
cell s2_reg 18 8
cell s1_reg 26 8
cell s3_reg 34 8

cell t0_reg 10 48
cell t1_reg 18 48
cell t2_reg 26 48
cell t3_reg 34 48

port {scan_in[0]} 0 8
port {scan_out[0]} 44 8
port {scan_in[1]} 0 48
port {scan_out[1]} 44 48
other_ports
