# holdchain shift clock and scan ports, shared by the shift-mode variants
create_clock -name clk_a -period 1000 [get_ports clk_a]
set_input_delay 0 -clock clk_a [get_ports {scan_in[0]}]
set_output_delay 0 -clock clk_a [get_ports {scan_out[0]}]
