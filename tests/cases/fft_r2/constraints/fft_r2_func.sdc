# fft_engine revision 2, functional mode
set fft_mode func
source [file join [file dirname [info script]] fft_r2.sdc]
source [file join $fft_r2_first fft_func_scope.tcl]
