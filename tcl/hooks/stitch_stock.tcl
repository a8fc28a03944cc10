# Baseline flow: stock stitching after global placement (PRE_RESIZE_TCL).
#
# execute_dft_plan takes no ASAP7 scan cell as one (DFT-0007: the Liberty has
# no test_cell groups), so this is a copy of its documented method. Cells are
# bucketed by clock and edge, each bucket gets ceil(bits / max_length) chains
# filled in name order, each chain is ordered by nearest neighbour from its
# lower-left cell, and chains go to the ports in name order. STOCK_PORT_SHIFT
# rotates that assignment, which is how the three baseline runs differ.

set plan_tcl [exec python3 $::env(PROJECT_ROOT)/flow/plan_tcl.py $::env(TEST_PLAN)]
eval $plan_tcl
set port_shift [expr {[info exists ::env(STOCK_PORT_SHIFT)] ? $::env(STOCK_PORT_SHIFT) : 0}]

set block [ord::get_db_block]

# Clock source of a clock pin, through buffers, inverters and clock gates
proc stock_clock_source { iterm } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Buckets by clock and edge
array set bucket {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "SDF*" $master] } {
    continue
  }
  set source [stock_clock_source [$inst findITerm CLK]]
  if { $source == "" } {
    error "stock stitch: no clock source for [$inst getName]"
  }
  set edge [expr {[string match "SDFL*" $master] ? "fall" : "rise"}]
  lappend bucket($source,$edge) [$inst getName]
}

# Chains per bucket, filled in name order. The method gives every bucket its
# own chains, so with more buckets than the plan allows at its maximum length
# the length is raised until the chains fit the plan's ports.
proc stock_chain_count { max_length } {
  upvar 1 bucket bucket
  set total 0
  foreach domain [array names bucket] {
    set bits [llength $bucket($domain)]
    incr total [expr {($bits + $max_length - 1) / $max_length}]
  }
  return $total
}
if { [array size bucket] > $plan_chain_count } {
  error "stock stitch: [array size bucket] clock and edge buckets need as many chains, the test plan has $plan_chain_count scan ports"
}
set stock_max_length $plan_max_length
while { [stock_chain_count $stock_max_length] > $plan_chain_count } {
  incr stock_max_length
}
if { $stock_max_length != $plan_max_length } {
  puts "stock stitch: maximum length raised from $plan_max_length to $stock_max_length to fit $plan_chain_count ports"
}
set chains {}
foreach domain [lsort [array names bucket]] {
  set cells [lsort $bucket($domain)]
  set bits [llength $cells]
  set count [expr {($bits + $stock_max_length - 1) / $stock_max_length}]
  set length [expr {($bits + $count - 1) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [list $domain [lrange $cells [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]]
  }
}

proc stock_origin { block name } {
  return [[$block findInst $name] getOrigin]
}

# Nearest neighbour from the lower-left cell
proc stock_order { block cells } {
  set points {}
  foreach name $cells {
    lassign [stock_origin $block $name] x y
    lappend points [list $name $x $y]
  }
  set start 0
  set best ""
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] name x y
    if { $best == "" || $x + $y < $best } {
      set best [expr {$x + $y}]
      set start $i
    }
  }
  set order [list [lindex $points $start 0]]
  lassign [lindex $points $start] name cx cy
  set points [lreplace $points $start $start]
  while { [llength $points] > 0 } {
    set best ""
    set pick 0
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] name x y
      set dist [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
      if { $best == "" || $dist < $best } {
        set best $dist
        set pick $i
      }
    }
    lassign [lindex $points $pick] name cx cy
    lappend order $name
    set points [lreplace $points $pick $pick]
  }
  return $order
}

proc stock_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "stock stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc stock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A tie cell left with no load is removed with its net
proc stock_drop_unloaded_tie { net } {
  if { $net == "NULL" } {
    return
  }
  set driver [stock_driver $net]
  if { $driver == "" || ![string match "TIE*" [[[$driver getInst] getMaster] getName]] } {
    return
  }
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Stitch
set report [open $::env(RESULTS_DIR)/stock_chains.txt w]
set chain_count [llength $chains]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $chains $index] domain cells
  set port [expr {($index + $port_shift) % $chain_count}]
  set scan_in [string map [list "{index}" $port] $plan_scan_in]
  set scan_out [string map [list "{index}" $port] $plan_scan_out]
  set order [stock_order $block $cells]

  # The first SI hangs on the scan-in port's buffer, made if the flow's port
  # buffering left the unread port without one
  set in_net [stock_port_net $block $scan_in]
  set net ""
  set loads [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if { [llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if { $net == "" || $net == "NULL" } {
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master "stock_scan_in_buf_$port"]
    set net [odb::dbNet_create $block "stock_scan_in_$port"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $net
    lassign [stock_origin $block [lindex $order 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach name $order {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }

  # The scan-out port was tied low in the RTL. Its port buffer, if the flow
  # put one there, is rewired to the last cell; otherwise a buffer is added.
  set out_net [stock_port_net $block $scan_out]
  set driver [stock_driver $out_net]
  if { $driver != "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    stock_drop_unloaded_tie $tie_net
  } else {
    if { $driver != "" } {
      $driver disconnect
      stock_drop_unloaded_tie $out_net
    }
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master "stock_scan_out_buf_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [stock_origin $block [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  puts $report "chain_$index $scan_in $scan_out $domain [llength $order] $order"
}
close $report
puts "stock stitch: $chain_count chains, lengths [lmap c $chains {llength [lindex $c 1]}]"

# The netlist as stitched, before any repair, for counting the buffers added later
write_verilog $::env(RESULTS_DIR)/3_4_stitched.v
