# The released placement, with the new segment between fa0_reg and fb0_reg,
# where its rising cell would feed the clk_b falling run, and ra0_reg moved
# 6 um towards the q column
die 64 44

cell p0_reg 8 8
cell p1_reg 8 16
cell p2_reg 8 24
cell p3_reg 8 32

cell q0_reg 30 8
cell q1_reg 30 13
cell q2_reg 30 18
cell q3_reg 30 23

cell fa0_reg 56 6
cell fb0_reg 56 12
cell fb1_reg 56 18
cell ra0_reg 50 24

cell xf_reg 58 8
cell xr_reg 58 10

port {scan_in[0]} 56 0
port {scan_out[0]} 56 44
port {scan_in[1]} 8 0
port {scan_out[1]} 8 44
port {scan_in[2]} 30 0
port {scan_out[2]} 30 44
other_ports
