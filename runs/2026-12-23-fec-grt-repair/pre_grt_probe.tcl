# Probe hook for the stock global-route stage: before its repair_timing, lists
# every violating setup endpoint in slack order, then runs the stock repair
# with the resizer's repair_setup debug messages and ends the session after it
rename ::repair_timing_helper ::probe_repair_timing_helper
proc ::repair_timing_helper { args } {
  report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -format end -slack_max 0 > $::env(PROBE_DIR)/endpoints_before.txt
  set_debug_level RSZ repair_setup 1
  ::probe_repair_timing_helper {*}$args
  set_debug_level RSZ repair_setup 0
  report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -format end -slack_max 0 > $::env(PROBE_DIR)/endpoints_after.txt
  exit
}
