# Tool flow: reorder the chains with the tree's latencies, after the tree and
# before repair (post_cts.tcl sources it). The engine reads a copy of the
# database in its own process and the change list is replayed here.

source $::env(PROJECT_ROOT)/tcl/basilisk.tcl

set scan_dir $::env(RESULTS_DIR)/scan_reorder
file delete -force $scan_dir
set snapshot $::env(RESULTS_DIR)/4_1_reorder_input.odb
write_db $snapshot

# The engine times with the parasitics this session estimates: the platform's
# layer and wire RC, then the clock wire setting of pre_cts.tcl
set rc_script $::env(RESULTS_DIR)/4_1_reorder_rc.tcl
set channel [open $rc_script w]
puts $channel "source $::env(PLATFORM_DIR)/setRC.tcl"
puts $channel "set_wire_rc -clock -layer M5"
close $channel

set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args --liberty-slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  lappend liberty_args --liberty-fast $lib
}
set started [clock milliseconds]
exec $::env(PROJECT_ROOT)/bin/basilisk reorder \
  --db $snapshot --plan $::env(TEST_PLAN) --chains $::env(RESULTS_DIR)/scan_stitch/plan.json \
  --sdc $::env(SHIFT_SDC) --sdc-func $::env(FUNC_SDC) \
  --sdc-var BLOCK_SIZE=$::env(BLOCK_SIZE) --sdc-var PROJECT_ROOT=$::env(PROJECT_ROOT) \
  --rc-script $rc_script --margin $::env(HOLD_SLACK_MARGIN) \
  {*}$liberty_args --out $scan_dir >@ stdout 2>@ stderr
puts "basilisk reorder took [expr {([clock milliseconds] - $started) / 1000.0}] s"

basilisk::replay $scan_dir/changes.tcl
# The snapshot is kept: scan_reorder/plan.json records its netlist digest, so
# a later netlist drop names it as the released database
file delete $rc_script

# The netlist as reordered, before repair
write_verilog $::env(RESULTS_DIR)/4_1_reordered.v
