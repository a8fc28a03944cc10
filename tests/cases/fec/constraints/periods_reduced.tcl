# Clock periods of the reduced configuration (ps). clk_core keeps the full
# size's period, which is the specification's limit; the reduced block's
# narrower metrics meet it with about 3% of slack after placement.
set io_period 1500
set core_period 1210
set shift_period 4000
