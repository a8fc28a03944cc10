die 30 24

cell f0 4 4
cell f1 10 4
cell lk 16 4
cell r0 22 4
cell gate 8 10
cell g0 4 16
cell g1 10 16
cell g2 16 16
cell r1 22 16
cell out_buf 26 12
cell n0 22 10

port {scan_in[0]} 0 4
port {scan_out[0]} 30 12
other_ports
