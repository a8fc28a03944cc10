# Tab-separated dump of the open block: instances, signal pins, ports, nets

proc dump_netlist {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out [join [list design [$block getName] [$block getDbUnitsPerMicron]] "\t"]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [$master getName] [$master getType] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$inst getPlacementStatus] [$inst getOrient] [$inst isDoNotTouch]] "\t"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set use [$mterm getSigType]
      if {$use == "POWER" || $use == "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        set net_name ""
      } else {
        set net_name [$net getName]
      }
      puts $out [join [list pin [$inst getName] [$mterm getName] [$mterm getIoType] $net_name] "\t"]
    }
  }

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL"} {
      set net_name ""
    } else {
      set net_name [$net getName]
    }
    set x ""
    set y ""
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $out [join [list port [$bterm getName] [$bterm getIoType] $net_name $x $y] "\t"]
  }

  foreach net [$block getNets] {
    puts $out [join [list net [$net getName] [$net getSigType] [$net isDoNotTouch]] "\t"]
  }
  close $out
}
