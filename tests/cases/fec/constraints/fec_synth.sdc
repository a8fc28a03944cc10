# Clocks for synthesis alone. Yosys only copies this file, and the periods are
# placeholders until the block's own constraints are written.
create_clock -name clk_io -period 1000 [get_ports clk_io]
create_clock -name clk_core -period 1000 [get_ports clk_core]
