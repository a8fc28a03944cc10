# Rising-edge clusters sit next to the scan-in port, so a chain ordered by
# distance alone would start with them and put a rising class first.
die 40 40

cell ra0_reg 4 22
cell ra1_reg 4 26
cell ra2_reg 4 30
cell rb0_reg 8 22
cell rb1_reg 8 26
cell rb2_reg 8 30

cell fa0_reg 30 6
cell fa1_reg 30 10
cell fa2_reg 30 14
cell fb0_reg 34 30
cell fb1_reg 34 34
cell fb2_reg 34 26

port {scan_in[0]} 0 20
port {scan_out[0]} 40 20
other_ports
