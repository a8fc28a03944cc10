create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1000 [get_ports clk_b]
set_case_analysis 1 [get_ports scan_en]
