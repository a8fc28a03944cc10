# Clock periods of the reduced configuration (ps)
set io_period 1200
set core_period 1000
set shift_period 4000
