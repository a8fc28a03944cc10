# fec_decoder constraints (ps, fF), one file for the flow and both sign-off modes
#
# fec_mode (set by fec_func.sdc and fec_shift.sdc) or SIGNOFF_MODE selects the
# mode: func (scan enable and test mode at 0), shift (scan enable at 1, both
# clocks at the shift period in phase), or, when neither is set, the flow's own
# mode, which is func with scan enable and test mode left free so that scan
# paths get hold repair as well.

if {[info exists fec_mode]} {
  # A wrapper's choice holds for this read only
  set mode $fec_mode
  unset fec_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "fec.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Periods, fixed for each configuration before its start was frozen
if {[info exists ::env(BLOCK_SIZE)]} {
  set size $::env(BLOCK_SIZE)
} else {
  set size full
}
# The flow reads a copy of this file from its results folder
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $sdc_dir periods_$size.tcl]] && [info exists ::env(PROJECT_ROOT)]} {
  set sdc_dir [file join $::env(PROJECT_ROOT) tests cases fec constraints]
}
source [file join $sdc_dir periods_$size.tcl]

# Clocks
if {$mode eq "shift"} {
  # One shift clock on both ports, in phase, so that hops between domains are timed
  foreach port {clk_io clk_core} {
    create_clock -name $port -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports $port]
  }
} else {
  create_clock -name clk_io -period $io_period [get_ports clk_io]
  create_clock -name clk_core -period $core_period [get_ports clk_core]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Scan and test mode
if {$mode eq "func"} {
  # Mission mode: scan and the clock gates' test enable are off
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift: the scan multiplexers select SI. Test mode is left free, because
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
  # would leave every gated flop without a clock and without hold checks.
  set_case_analysis 1 [get_ports scan_en]
}

# Loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates, 5% on cells and nets, 10% on the SRAM, which has only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets, against each clock's mean arrival at its registers
proc fec_port_budget {clock period inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {0.30 * $period}] $inputs
    set_input_delay {*}$outside -min [expr {0.02 * $period}] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {0.30 * $period}] $outputs
    set_output_delay {*}$outside -min [expr {0.0 * $period}] $outputs
  }
}

if {$mode eq "shift"} {
  set io_budget $shift_period
  set core_budget $shift_period
} else {
  set io_budget $io_period
  set core_budget $core_period
}
fec_port_budget clk_io $io_budget \
  [get_ports {rst_io in_valid in_data* in_last out_ready}] \
  [get_ports {in_ready out_valid out_data* out_last io_reset_active}]
fec_port_budget clk_core $core_budget [get_ports rst_core] {}

# Scan ports: each is budgeted on the clock of the register at its end of the
# chain, so that a chain's first and last hop stay inside one clock in every
# mode. Before stitching a scan port reaches no register and takes clk_core.
proc fec_scan_port_clock {port registers} {
  set input [expr {[get_property $port direction] eq "input"}]
  set toward [expr {$input ? "input" : "output"}]
  set away [expr {$input ? "output" : "input"}]
  set term [[sta::find_pin [get_full_name $port]] term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]

  # through the port buffers and any repair buffers to the register
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next "NULL"
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne $toward} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $registers [get_full_name $cell]]} {
        return [dict get $registers [get_full_name $cell]]
      }
      set master [get_lib_cells -of_objects $cell]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set next [[lindex [get_pins -of_objects $cell -filter "direction == $away"] 0] net]
      }
    }
    set net $next
  }
  return clk_core
}
set fec_registers {}
foreach clock {clk_io clk_core} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set fec_registers [get_full_name $cell] $clock
  }
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [fec_scan_port_clock $port $fec_registers]
  if {[get_property $port direction] eq "input"} {
    fec_port_budget $clock [set [string range $clock 4 end]_budget] $port {}
  } else {
    fec_port_budget $clock [set [string range $clock 4 end]_budget] {} $port
  }
}
if {$mode eq "shift"} {
  fec_port_budget clk_core $core_budget [get_ports test_mode] {}
}
if {$mode eq "flow"} {
  # Scan enable and test mode are left free here only so that the flow times
  # the scan paths. Both hold still through every shift and every capture, so
  # the flow does not time paths from them: timed against one clock they
  # would stand as crossings into the other domain's SE pins and clock gates.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Clock domain crossings
if {$mode ne "shift"} {
  # Gray pointers and the reset handshake cross through two-flop
  # synchronizers, and the FIFO words are read only once a synchronized
  # pointer shows them written: bound the delay, no hold relation. The output
  # FIFO's word is read into the falling-edge output bank half a clk_io period
  # after the read pointer moves, so clk_core to clk_io gets half that period.
  # The bounds name clocks only, because the scan swap makes every flop anew
  # and would leave a bound on its old instance dangling.
  set_max_delay -ignore_clock_latency -from [get_clocks clk_io] -to [get_clocks clk_core] \
    [expr {min($io_period, $core_period)}]
  set_false_path -hold -from [get_clocks clk_io] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_io] \
    [expr {$io_period / 2}]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_io]
}

# Shift mode's scope: which hold paths it leaves out, and why
if {$mode eq "shift"} {
  source [file join $sdc_dir fec_shift_scope.tcl]
}
