# fec_decoder, functional mode
set fec_mode func
source [file join [file dirname [info script]] fec.sdc]
# Read here rather than from fec.sdc, whose content keys every stage of the
# flow: the flow's own mode does not read it
source [file join [file dirname [info script]] fec_func_scope.tcl]
