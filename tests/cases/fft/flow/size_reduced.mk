# fft_engine's reduced configuration, for CI: every feature of the full block
# (three clocks, both edges, clock gates, SRAMs) at about 5,000 cells.
export VERILOG_TOP_PARAMS = LANES 1 LOG2N 4 DW 6 TW 6 SRAM_MIN_DELAY 8 SCAN_CHAINS 4

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_detail_route.tcl
# Clock roots whose pins span less than this (um) are routed without the
# tree's non-default rule
export CLOCK_NDR_MIN_SPAN = 20

# Test features that only CI's reduced run carries: a hard placement blockage
# across the scan routes, and a segment of hand-stitched scan cells that the
# test plan marks dont-touch
export POST_PDN_TCL = $(PROJECT_ROOT)/tests/cases/fft/flow/scan_blockage.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tests/cases/fft/flow/hand_stitch.tcl
