# fft_engine, functional mode
set fft_mode func
source [file join [file dirname [info script]] fft.sdc]
