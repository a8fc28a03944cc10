# Figures of a frozen start: cells, areas, utilization and functional setup at
# the slow corner with placement parasitics.
# openroad -exit flow/start_report.tcl, with START_DB, SDC and LIBS set.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(START_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set cells 0
set logic 0
set flops 0
set macros 0
set cell_area 0.0
set macro_blocked 0.0
set dbu [$block getDbUnitsPerMicron]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if { [$master isBlock] } {
    incr macros
    set macro_blocked [expr {$macro_blocked + ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
    continue
  }
  if { [string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name] } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $width * $height}]
  if { [string match "SDF*" $name] || [string match "DFF*" $name] } {
    incr flops
  } elseif { ![string match "BUF*" $name] && ![string match "TIE*" $name] } {
    incr logic
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_blocked)}]

puts "FIGURE cells $cells"
puts "FIGURE logic_cells $logic"
puts "FIGURE flops $flops"
puts "FIGURE srams $macros"
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE macro_blocked_um2 %.1f" $macro_blocked]
puts [format "FIGURE utilization_pct %.1f" [expr {100 * $utilization}]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "FIGURE period_%s_ps %.1f" $name [get_property $clock period]]
}
puts [format "FIGURE setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -format end
