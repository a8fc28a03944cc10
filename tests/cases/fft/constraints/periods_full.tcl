# Clock periods of the full-size configuration (ps)
set adc_period 1000
set fft_period 2375
set host_period 1100
set shift_period 4000
