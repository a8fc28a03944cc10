# Reads a mode's SDC as the reorder's timer process does and writes the
# constraints back out, to compare two versions of the SDC.
# openroad -no_init -exit sdc_write.tcl with these in the environment:
#   PROFILE_DB, PROFILE_LIBERTY (a list), PROFILE_RC, PROFILE_SDC, OUT_SDC, BLOCK_SIZE, PROJECT_ROOT

foreach lib $::env(PROFILE_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PROFILE_DB)
set ::BLOCK_SIZE $::env(BLOCK_SIZE)
set ::PROJECT_ROOT $::env(PROJECT_ROOT)
set ::clock_tree_built 1
source $::env(PROFILE_RC)

set started [clock milliseconds]
read_sdc $::env(PROFILE_SDC)
puts "read_sdc [expr {([clock milliseconds] - $started) / 1000.0}] s"
write_sdc -digits 6 $::env(OUT_SDC)
