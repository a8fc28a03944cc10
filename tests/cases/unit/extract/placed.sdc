set shift_period 2000
set clock_port clk
create_clock -name clk_shift -period $shift_period [get_ports $clock_port]
create_clock -name clk_virtual -period $shift_period
set_case_analysis 1 [get_ports scan_en]
