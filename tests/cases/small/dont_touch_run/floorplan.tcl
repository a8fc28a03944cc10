die 42 30

cell f0_reg 8 6
cell f1_reg 16 6
cell f2_reg 24 6
cell f3_reg 32 6
cell kept_out_reg 20 14

cell run_tie 2 26
cell {run_q\[1\]_reg} 3 22
cell {run_q\[2\]_reg} 6 22
cell {run_q\[3\]_reg} 9 22
cell {run_q\[4\]_reg} 12 22
cell {run_q\[5\]_reg} 15 22
cell {run_q\[6\]_reg} 18 22
cell {run_q\[7\]_reg} 21 22
cell {run_q\[8\]_reg} 24 22
cell {run_q\[9\]_reg} 27 22
cell {run_q\[10\]_reg} 30 22
cell {run_q\[11\]_reg} 33 22
cell {run_q\[12\]_reg} 36 22
cell run_out_5 15 26
cell run_out_11 33 26

port {scan_in[0]} 0 6
port {scan_in[1]} 0 14
port {scan_out[0]} 42 6
port {scan_out[1]} 42 14
other_ports
