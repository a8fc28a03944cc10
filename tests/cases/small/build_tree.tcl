# Clock tree for a stitched small case, with the flow's asap7 settings.
# Set by the caller: in_db, out_db, sdc, liberty_files

set platform $::env(FLOW_HOME)/platforms/asap7

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $in_db
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

repair_clock_inverters
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

write_db $out_db
