# Clock periods of the full-size configuration (ps)
set io_period 1500
set core_period 1210
set shift_period 4000
