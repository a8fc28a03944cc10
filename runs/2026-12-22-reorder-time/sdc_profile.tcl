# Where reading a mode's SDC spends its time, in a session set up as the
# reorder's timer process sets up its own.
# openroad -no_init -exit sdc_profile.tcl with these in the environment:
#   PROFILE_DB, PROFILE_LIBERTY (a list), PROFILE_RC, PROFILE_SDC, BLOCK_SIZE, PROJECT_ROOT

foreach lib $::env(PROFILE_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PROFILE_DB)
set ::BLOCK_SIZE $::env(BLOCK_SIZE)
set ::PROJECT_ROOT $::env(PROJECT_ROOT)
set ::clock_tree_built 1
source $::env(PROFILE_RC)

# Time spent in each traced command, outermost calls only
array set spent {}
array set calls {}
array set entered {}
array set depth {}

proc profile_enter {command args} {
  set name [lindex $command 0]
  if {[incr ::depth($name)] == 1} {
    set ::entered($name) [clock microseconds]
  }
}

proc profile_leave {command args} {
  set name [lindex $command 0]
  if {[incr ::depth($name) -1] == 0} {
    set ::spent($name) [expr {[info exists ::spent($name)] ? $::spent($name) : 0}]
    set ::spent($name) [expr {$::spent($name) + [clock microseconds] - $::entered($name)}]
    incr ::calls($name)
  }
}

proc profile_trace {name} {
  set ::depth($name) 0
  trace add execution $name enter profile_enter
  trace add execution $name leave profile_leave
}

# The SDC's library defines its procs anew at every read, so the traces are
# put on them whenever they are defined
set traced {at_mean_arrival ::clock_arrival::measure ::clock_arrival::latencies}
proc profile_defined {command code result operation} {
  set tail [namespace tail [lindex $command 1]]
  foreach wanted $::traced {
    if {[namespace tail $wanted] eq $tail && [info commands $wanted] ne ""} {
      profile_trace $wanted
    }
  }
}
trace add execution proc leave profile_defined
profile_trace sta::worst_slack_cmd

set started [clock microseconds]
read_sdc $::env(PROFILE_SDC)
set total [expr {([clock microseconds] - $started) / 1e6}]

puts [format "read_sdc %s: %.1f s" [file tail $::env(PROFILE_SDC)] $total]
foreach name [lsort [array names calls]] {
  puts [format "  %-28s %4d calls %8.1f s" $name $calls($name) [expr {$spent($name) / 1e6}]]
}
