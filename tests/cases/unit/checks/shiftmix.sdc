set period 1000
create_clock -name clk_a -period $period [get_ports clk_a]
create_clock -name clk_b -period $period [get_ports clk_b]
set_case_analysis 1 [get_ports scan_en]
