# fec_decoder's reduced configuration, for CI: every feature of the full block
# (two clocks, both edges, clock gates, two SRAMs) in a few thousand cells.
export VERILOG_TOP_PARAMS = K 5 G0 19 G1 29 SOFT_BITS 3 MAX_STEPS 64 WORD_BITS 8 SCAN_CHAINS 4

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_detail_route.tcl
# Clock roots whose pins span less than this (um) are routed without the
# tree's non-default rule
export CLOCK_NDR_MIN_SPAN = 20
