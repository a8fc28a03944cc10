# Shift mode with a heavy load on every other scan cell's output. The hop
# delays then follow no fit on length and fanout alone.
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
create_clock -name clk_c -period 1000 [get_ports clk_c]
set_case_analysis 1 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 30 [get_nets {f0_q f2_q r0_q r2_q r4_q r6_q r8_q c0_q c2_q c4_q c6_q c8_q c10_q c12_q}]
