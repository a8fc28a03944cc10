# fft_engine revision 2, shift mode
set fft_mode shift
source [file join [file dirname [info script]] fft_r2.sdc]
