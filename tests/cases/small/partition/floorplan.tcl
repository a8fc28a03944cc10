# Each cluster lies on a vertical line, so its shortest order runs bottom to
# top between ports on its own edge. The port indices are crossed over, so
# that matching chains to ports by index alone gives the long answer.
die 60 56

cell u_ram 26 6

cell left0_reg 5 10
cell left1_reg 5 20
cell left2_reg 5 30
cell left3_reg 5 40

cell right0_reg 53 10
cell right1_reg 53 20
cell right2_reg 53 30
cell right3_reg 53 40

port {scan_in[0]} 60 6
port {scan_out[0]} 60 46
port {scan_in[1]} 0 6
port {scan_out[1]} 0 46
other_ports
