# One chain runs from scan_in[0] down the clk_b column and up the clk_a
# column, the other up the clk_c column.
die 40 40

cell f0_reg 10 2
cell f1_reg 10 4
cell f2_reg 10 6
cell f3_reg 10 8

cell r0_reg 20 10
cell r1_reg 20 12
cell r2_reg 20 14
cell r3_reg 20 16
cell r4_reg 20 18
cell r5_reg 20 20
cell r6_reg 20 22
cell r7_reg 20 24
cell r8_reg 20 26
cell r9_reg 20 28

cell c0_reg 32 2
cell c1_reg 32 4
cell c2_reg 32 6
cell c3_reg 32 8
cell c4_reg 32 10
cell c5_reg 32 12
cell c6_reg 32 14
cell c7_reg 32 16
cell c8_reg 32 18
cell c9_reg 32 20
cell c10_reg 32 22
cell c11_reg 32 24
cell c12_reg 32 26
cell c13_reg 32 28

port {scan_in[0]} 0 2
port {scan_out[0]} 20 40
port {scan_in[1]} 40 2
port {scan_out[1]} 40 28
other_ports
