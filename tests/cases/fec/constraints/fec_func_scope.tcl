# fec_decoder, functional mode: the checks it does not make, read by fec_func.sdc

# With scan enable at 0 a scan flop's next state is its D whatever SI holds
# (proved from the kit's Liberty functions in the unit tests), but the kit's
# scan flops keep unconditional setup and hold arcs on SI. Without this every
# scan hop is timed as a functional path, and a hop from the other clock
# stands as a crossing. The checks are disabled rather than cut by a false
# path, which would leave those crossings unbounded. The flow's own mode keeps
# them, so that the scan hops get hold repair.
set scan_masters [get_lib_cells -quiet {*/SDFH* */SDFL*}]
if {[llength $scan_masters]} {
  set_disable_timing -from CLK -to SI $scan_masters
}

# A lockup latch that the stitch adds between edge classes (bsk_lockup_*)
# must drive only the next scan flop's SI, through buffers and inverters at
# most. With scan enable at 0 nothing that it captures then reaches a
# register's next state or a port (the SI proof above), so its D pin is a scan
# hop and no functional path, and the latch's time borrowing there would
# stand as the mode's worst setup slack. Each latch's fanout is walked here,
# and reading the constraints stops if one reaches anything else.
proc fec_lockup_si_only {latch scan_masters} {
  set masters {}
  foreach master $scan_masters {
    lappend masters [get_name $master]
  }
  set queue [get_pins -of_objects $latch -filter "direction==output"]
  if {![llength $queue]} {
    error "fec_func_scope: [get_full_name $latch] has no output pin"
  }
  set reached 0
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # an unconnected pin gives the net NULL rather than an empty list
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      error "fec_func_scope: [get_full_name $pin] of [get_full_name $latch] drives no net"
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      error "fec_func_scope: [get_full_name $latch] reaches a port on net [get_full_name $net]"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $load lib_pin_name] eq "SI" && [get_name $lib_cell] in $masters} {
        incr reached
      } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
      } else {
        error "fec_func_scope: [get_full_name $latch] reaches [get_full_name $load],\
          which is neither a scan flop's SI nor a buffer or inverter"
      }
    }
  }
  if {!$reached} {
    error "fec_func_scope: [get_full_name $latch] reaches no scan flop's SI"
  }
}

set lockups [get_cells -quiet bsk_lockup_*]
foreach latch $lockups {
  fec_lockup_si_only $latch $scan_masters
}
if {[llength $lockups]} {
  # Scan hops into the lockup latches, which reach only SI pins (walked above)
  set_false_path -to [get_pins -of_objects $lockups -filter "lib_pin_name==D"]
}
