# Before detailed routing (PRE_DETAIL_ROUTE_TCL).

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Settings, all read before the first change
if { ![info exists ::env(CLOCK_NDR_MIN_SPAN)] } {
  error "pre_detail_route: CLOCK_NDR_MIN_SPAN is not set"
}
set min_span [expr { round($::env(CLOCK_NDR_MIN_SPAN) * [$block getDbUnitsPerMicron]) }]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if { $top_layer == "NULL" || [$top_layer getType] ne "ROUTING" } {
  error "pre_detail_route: $::env(MAX_ROUTING_LAYER) is no routing layer of the technology"
}

# Tracks above the top routing layer
# The router builds the maze of every routing window from the tracks of all
# layers, routed or not, so the platform's tracks on the layers above
# MAX_ROUTING_LAYER only make each maze denser.
set top_level [$top_layer getRoutingLevel]
foreach grid [$block getTrackGrids] {
  if { [[$grid getTechLayer] getRoutingLevel] > $top_level } {
    odb::dbTrackGrid_destroy $grid
  }
}

# Clock root rules
# The tree builder gives every root net double spacing, and the router repeats
# its spacing costs in a window once for each net there with such a rule. The
# roots of the small gated trees are a few microns long, where the rule buys
# little, so only roots whose pins span CLOCK_NDR_MIN_SPAN um or more keep it.
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span < $min_span } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "pre_detail_route: non-default rule taken off $cleared nets shorter than\
  $::env(CLOCK_NDR_MIN_SPAN) um"
