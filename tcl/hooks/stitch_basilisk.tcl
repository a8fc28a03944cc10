# Tool flow: stitch with basilisk after global placement (PRE_RESIZE_TCL).
# The engine reads a copy of the database in its own process and the change
# list is replayed here, in the flow's session.

source $::env(PROJECT_ROOT)/tcl/basilisk.tcl

set scan_dir $::env(RESULTS_DIR)/scan_stitch
file delete -force $scan_dir
set snapshot $::env(RESULTS_DIR)/3_3_place_gp_stitch_input.odb
write_db $snapshot

set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args --liberty $lib
}
set started [clock milliseconds]
exec $::env(PROJECT_ROOT)/bin/basilisk stitch \
  --db $snapshot --plan $::env(TEST_PLAN) --sdc $::env(SHIFT_SDC) \
  {*}$liberty_args --out $scan_dir >@ stdout 2>@ stderr
puts "basilisk stitch took [expr {([clock milliseconds] - $started) / 1000.0}] s"

basilisk::replay $scan_dir/changes.tcl
file delete $snapshot

# The netlist as stitched, before any repair, for counting the buffers added later
write_verilog $::env(RESULTS_DIR)/3_4_stitched.v
