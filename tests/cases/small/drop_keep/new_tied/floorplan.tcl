# The released placement, with the tie cell under the hand-stitched run
die 48 48

cell f0_reg 8 8
cell cfg0_dffe_reg 16 8
cell cfg1_dffe_reg 24 8
cell cfg2_dffe_reg 32 8
cell f1_reg 40 8

cell f2_reg 8 40
cell bist_head_reg 16 40
cell bist_d0_reg 24 40
cell bist_d1_reg 32 40
cell f3_reg 40 40
cell bist_head_out 16 36
cell bist_d0_out 24 36
cell bist_tie_cell 20 36

port {scan_in[0]} 0 8
port {scan_out[0]} 48 8
port {scan_in[1]} 0 40
port {scan_out[1]} 48 40
other_ports
