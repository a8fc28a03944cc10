create_clock -name clk_a -period 1000 [get_ports clk_a]
set_case_analysis 1 [get_ports scan_en]
