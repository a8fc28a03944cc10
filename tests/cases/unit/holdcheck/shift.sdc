# holdchain, shift mode: scan enable at 1, test mode left free
source [file join [file dirname [info script]] common clocks.sdc]
set_case_analysis 1 [get_ports scan_en]
