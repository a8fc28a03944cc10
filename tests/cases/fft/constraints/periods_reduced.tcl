# Clock periods of the reduced configuration (ps). It serves CI only, so
# clk_fft is set with about 10% of slack after placement, which keeps the
# repair steps short; the full-size block is the one that runs near its limit.
set adc_period 1000
set fft_period 1600
set host_period 1100
set shift_period 4000
