# Clock periods of revision 2's full-size configuration (ps). clk_fft has a
# period of its own, set so that the start misses setup by 5 to 10% of it;
# the other clocks are the first revision's.
set adc_period 1000
set fft_period 2560
set host_period 1100
set shift_period 4000
