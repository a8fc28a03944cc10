# holdchain, shift mode with a command OpenSTA does not know
source [file join [file dirname [info script]] common clocks.sdc]
set_case_analysis 1 [get_ports scan_en]
set_scan_mode shift
