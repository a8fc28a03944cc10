# holdchain, shift mode with test mode held at 1, which stops the gated bank's clock in OpenSTA
source [file join [file dirname [info script]] common clocks.sdc]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
