# Tool flow: stitch with basilisk after global placement (PRE_RESIZE_TCL), or
# drop a released chain plan onto the new netlist when the block's settings
# name one. The engine reads a copy of the database in its own process and
# the change list is replayed here, in the flow's session.

source $::env(PROJECT_ROOT)/tcl/basilisk.tcl

# An earlier run's outputs go first, so that a hook that stops leaves none
set scan_dir $::env(RESULTS_DIR)/scan_stitch
file delete -force $scan_dir

# Released inputs of a netlist drop
set released {}
foreach name {RELEASED_CHAIN_PLAN RELEASED_DB RELEASED_TEST_PLAN RENAME_MAP} {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    dict set released $name $::env($name)
  }
}
if { [dict size $released] > 0 } {
  if { ![dict exists $released RELEASED_CHAIN_PLAN] } {
    error "stitch hook: [join [dict keys $released] {, }] set without RELEASED_CHAIN_PLAN"
  }
  foreach name {RELEASED_DB RELEASED_TEST_PLAN} {
    if { ![dict exists $released $name] } {
      error "stitch hook: RELEASED_CHAIN_PLAN is set, but $name is not"
    }
  }
}
dict for {name path} $released {
  if { ![file exists $path] } {
    error "stitch hook: $name names $path, which does not exist"
  }
  if { ![file isfile $path] } {
    error "stitch hook: $name names $path, which is not a file"
  }
}

set snapshot $::env(RESULTS_DIR)/3_3_place_gp_stitch_input.odb
write_db $snapshot

set liberty_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  lappend liberty_args --liberty $lib
}
set started [clock milliseconds]
if { [dict size $released] == 0 } {
  set command stitch
  exec $::env(PROJECT_ROOT)/bin/basilisk stitch \
    --db $snapshot --plan $::env(TEST_PLAN) --sdc $::env(SHIFT_SDC) \
    {*}$liberty_args --out $scan_dir >@ stdout 2>@ stderr
} else {
  set command drop
  set rename_args {}
  if { [dict exists $released RENAME_MAP] } {
    set rename_args [list --rename [dict get $released RENAME_MAP]]
  }
  exec $::env(PROJECT_ROOT)/bin/basilisk drop \
    --chains [dict get $released RELEASED_CHAIN_PLAN] \
    --released-db [dict get $released RELEASED_DB] \
    --released-plan [dict get $released RELEASED_TEST_PLAN] \
    --db $snapshot --plan $::env(TEST_PLAN) --sdc $::env(SHIFT_SDC) \
    {*}$rename_args {*}$liberty_args --out $scan_dir >@ stdout 2>@ stderr
}
puts "basilisk $command took [expr {([clock milliseconds] - $started) / 1000.0}] s"

basilisk::replay $scan_dir/changes.tcl
file delete $snapshot

# The netlist as stitched, before any repair, for counting the buffers added later
write_verilog $::env(RESULTS_DIR)/3_4_stitched.v
