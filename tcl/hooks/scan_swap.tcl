# Scan cell swap, run in the floorplan stage of both flows (POST_FLOORPLAN_TCL).
# scan_replace crashes on asap7, so the masters are swapped in odb.

set plan_tcl [exec python3 $::env(PROJECT_ROOT)/flow/plan_tcl.py $::env(TEST_PLAN)]
eval $plan_tcl

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_master {}
foreach {from to} $plan_scan_map {
  set master [$db findMaster $to]
  if { $master == "NULL" } {
    error "scan swap: scan master $to of the test plan is not in the library"
  }
  set scan_master($from) $master
}

set scan_enable_bterm [$block findBTerm $plan_scan_enable]
if { $scan_enable_bterm == "NULL" } {
  error "scan swap: no scan-enable port $plan_scan_enable"
}
set scan_enable_net [$scan_enable_bterm getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $plan_scan_enable]
  $scan_enable_bterm connect $scan_enable_net
}

proc excluded_reason { name } {
  upvar 1 plan_exclude plan_exclude
  foreach {pattern reason} $plan_exclude {
    if { [string match $pattern $name] } {
      return $reason
    }
  }
  return ""
}

# The SRAMs model their registers in Liberty, so they are no flops here
proc swap_flops {} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered] {
    if { ![[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      lappend flops $cell
    }
  }
  return $flops
}

# Check every flop before the first edit
set flops [swap_flops]
set to_swap {}
set excluded 0
set missing {}
foreach cell $flops {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [info exists scan_master($master_name)] } {
    lappend to_swap $inst
  } elseif { [string match "SDF*" $master_name] } {
    continue
  } elseif { [excluded_reason $name] ne "" } {
    incr excluded
  } else {
    lappend missing "$name ($master_name)"
  }
}
if { [llength $missing] > 0 } {
  error "scan swap: [llength $missing] flops have no scan master and no exclusion in the test plan, for example [lrange $missing 0 4]"
}

# dbInst swapMaster refuses a master with more pins, so each flop is made
# again under its own name, in its place, with its connections
proc swap_to_scan { block inst master scan_enable_net } {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  if { $scan == "NULL" } {
    error "scan swap: could not make $name a [$master getName]"
  }
  foreach {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if { $iterm == "NULL" } {
      error "scan swap: [$master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan findITerm SE] connect $scan_enable_net
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
}

set before [llength $flops]
foreach inst $to_swap {
  set from [[$inst getMaster] getName]
  swap_to_scan $block $inst $scan_master($from) $scan_enable_net
}

set after [llength [swap_flops]]
if { $after != $before } {
  error "scan swap: $before flops before the swap and $after after"
}
set scan_count 0
foreach cell [swap_flops] {
  if { [string match "SDF*" [get_property $cell ref_name]] } {
    incr scan_count
  }
}
if { $scan_count + $excluded != $after } {
  error "scan swap: $scan_count scan flops and $excluded excluded flops, but $after flops"
}
puts "scan swap: [llength $to_swap] flops swapped, $scan_count scan flops, $excluded excluded by the test plan, $after flops in all"
