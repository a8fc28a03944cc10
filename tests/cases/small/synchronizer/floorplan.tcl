# The chain runs from scan-in on the right to scan-out on the left. The first
# synchronizer stage sits nearer the clk_a cells than the second, so an order
# by distance alone would end the clk_b run on it. The plan's pair is pulled
# apart for the same reason.
die 44 30

cell a0_reg 4 10
cell a1_reg 4 14
cell a2_reg 4 18
cell a0_out 4 22

cell sync_meta_reg 14 14
cell sync_out_reg 22 14

cell pair_first_reg 14 20
cell pair_second_reg 38 6

cell b0_reg 34 12
cell b1_reg 34 18

port {scan_in[0]} 44 14
port {scan_out[0]} 0 14
other_ports
