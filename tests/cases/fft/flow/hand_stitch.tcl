# Hand-stitched test logic of the reduced block, after global placement (POST_GLOBAL_PLACE_TCL).

set block [ord::get_db_block]

# The sample register, one gated clk_fft branch, shifts in bit order through
# its own SI pins. Bit 0 keeps its SI open, so the stitch puts the segment on
# a chain; the test plan lists bits 1 to 11 as dont-touch.
set cells {}
for {set bit 0} {$bit < 12} {incr bit} {
  set name [format {u_core.sample_q\[%d\]$_SDFF_PN0_} $bit]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "hand stitch: no instance $name"
  }
  if { ![string match "SDF*" [[$inst getMaster] getName]] } {
    error "hand stitch: $name is a [[$inst getMaster] getName], not a scan cell"
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    error "hand stitch: $name/SI is already connected"
  }
  lappend cells $inst
}

# Check every cell before the first edit
set clock_net [[[lindex $cells 0] findITerm CLK] getNet]
foreach inst $cells {
  if { [[$inst findITerm CLK] getNet] != $clock_net } {
    error "hand stitch: [$inst getName] is not on clock net [$clock_net getName]"
  }
  if { [[$inst findITerm QN] getNet] == "NULL" } {
    error "hand stitch: [$inst getName]/QN drives no net"
  }
}

# The nets between the cells become dont-touch, so that no repair step puts a
# buffer on the segment's own SI connections. The cells are dont-touch in the
# test plan only, because the clock tree builder stops (ODB-0370) on a
# dont-touch instance when it moves the clock pin onto the tree.
set previous ""
foreach inst $cells {
  if { $previous ne "" } {
    set net [[$previous findITerm QN] getNet]
    [$inst findITerm SI] connect $net
    $net setDoNotTouch 1
  }
  set previous $inst
}
puts "hand stitch: [llength $cells] cells of [[lindex $cells 0] getName] onward\
  on clock net [$clock_net getName], [expr {[llength $cells] - 1}] SI pins stitched"
