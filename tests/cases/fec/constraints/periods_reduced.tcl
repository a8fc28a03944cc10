# Clock periods of the reduced configuration (ps). It serves CI only, so
# clk_core is set with about 10% of slack after placement, which keeps the
# repair steps short; the full-size block is the one that runs near its limit.
set io_period 1500
set core_period 1300
set shift_period 4000
