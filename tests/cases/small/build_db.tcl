# Placed database for one small case, set by the caller: case_dir, top, out_db, liberty_files

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $case_dir/netlist.v
link_design $top

proc die {width height} {
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] -site asap7sc7p5t
  source $::platform/openRoad/make_tracks.tcl
}

# Cells snap to the site grid and take the orientation of their row, so that
# the result looks like a global placement the flow would hand over.
proc cell {name x y} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "floorplan names no instance $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK"} {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return
  }
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set x_dbu [expr {round($x * $dbu / $site_width) * $site_width}]
  set y_dbu [expr {round($y * $dbu / $row_height) * $row_height}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y_dbu} {
      set orient [$row getOrient]
    }
  }
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
}

proc port {name x y} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] == "NULL"} {
    error "floorplan names no port $name"
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  if {$x_dbu == [$die xMin] || $x_dbu == [$die xMax]} {
    set layer M4
  } else {
    set layer M5
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size {0.048 0.048} -force_to_die_boundary
}

# Functional ports the floorplan leaves out are spread along the top edge
proc other_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend names [$bterm getName]
    }
  }
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set top [expr {double([$die yMax]) / $dbu}]
  set step [expr {$width / ([llength $names] + 1)}]
  set x $step
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $top] \
      -pin_size {0.048 0.048} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

source $case_dir/floorplan.tcl

# Every instance and every port must have been placed by the floorplan
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "floorplan leaves [$inst getName] unplaced"
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan leaves port [$bterm getName] unplaced"
  }
}

write_db $out_db
