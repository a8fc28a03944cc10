# Hard placement blockage of the reduced block, after the power grid (POST_PDN_TCL).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A bar 2 um wide standing on the core's lower edge, in the strip under the
# SRAMs between the input FIFO and the configuration bridge. The chains from
# the scan ports at the lower-left corner run through there, so their hops
# must go round its top end.
set x0 [expr {round(17.0 * $units)}]
set x1 [expr {round(19.0 * $units)}]
set y0 [$core yMin]
set y1 [expr {round(14.0 * $units)}]

# The bar must stand inside the core and clear of the SRAMs, their halos and
# the tap cells, or placement could not honour it
if { $x0 < [$core xMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
  error "scan blockage: the bar does not fit the core"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
      error "scan blockage: the bar overlaps [$inst getName]"
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
    error "scan blockage: the bar overlaps a blockage at [$box xMin] [$box yMin]"
  }
}

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
puts "scan blockage: hard placement blockage at\
  [expr {double($x0) / $units}] [expr {double($y0) / $units}]\
  [expr {double($x1) / $units}] [expr {double($y1) / $units}] um"
