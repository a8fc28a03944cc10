# fec_decoder, shift mode
set fec_mode shift
source [file join [file dirname [info script]] fec.sdc]
