# fft_engine, shift mode
set fft_mode shift
source [file join [file dirname [info script]] fft.sdc]
