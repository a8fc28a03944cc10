# The released placement under the new names, without f1_reg
die 48 48

cell f0_reg 8 8
cell cfg0_dff_reg 16 8
cell cfg1_dff_reg 24 8
cell cfg2_dff_reg 32 8

cell f2_reg 8 40
cell bist_head_reg 16 40
cell bist_d0_reg 24 40
cell bist_d1_reg 32 40
cell f3_reg 40 40
cell bist_head_out 16 36
cell bist_d0_out 24 36

port {scan_in[0]} 0 8
port {scan_out[0]} 48 8
port {scan_in[1]} 0 40
port {scan_out[1]} 48 40
other_ports
