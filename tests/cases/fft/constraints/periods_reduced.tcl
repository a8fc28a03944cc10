# Clock periods of the reduced configuration (ps)
set adc_period 1000
set fft_period 1360
set host_period 1100
set shift_period 4000
