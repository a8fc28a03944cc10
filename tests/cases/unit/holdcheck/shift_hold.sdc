# holdchain, shift mode with a large hold uncertainty at r1 and at the functional flop n0
source [file join [file dirname [info script]] common clocks.sdc]
set_case_analysis 1 [get_ports scan_en]

# The extra uncertainty is far above any clock-to-output delay, so both
# captures violate hold at both corners.
set_clock_uncertainty -hold $::env(HOLDCHAIN_HOLD_PS) [get_pins {r1/CLK n0/CLK}]
