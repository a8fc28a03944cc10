# Both flows, after clock-tree synthesis (POST_CTS_TCL with SKIP_CTS_REPAIR_TIMING = 1).
# Port budgets follow the built tree, so the SDC is read again before repair.

set ::clock_tree_built 1
# Each flow's own step between the tree and repair
if {[info exists ::env(POST_CTS_STITCH_TCL)]} {
  source $::env(POST_CTS_STITCH_TCL)
}
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
