# fft_engine, functional mode
set fft_mode func
source [file join [file dirname [info script]] fft.sdc]
# Read here rather than from fft.sdc, whose content keys every stage of the
# flow: the flow's own mode does not read it
source [file join [file dirname [info script]] fft_func_scope.tcl]
