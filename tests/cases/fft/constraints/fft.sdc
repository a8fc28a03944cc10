# fft_engine constraints (ps, fF), one file for the flow and both sign-off modes
#
# fft_mode (set by fft_func.sdc and fft_shift.sdc) or SIGNOFF_MODE selects the
# mode: func (scan enable and test mode at 0), shift (scan enable at 1, every
# clock at the shift period in phase), or, when neither is set, the flow's own
# mode, which is func with scan enable and test mode left free so that scan
# paths get hold repair as well.

if {[info exists fft_mode]} {
  # A wrapper's choice holds for this read only
  set mode $fft_mode
  unset fft_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "fft.sdc: unknown mode $mode"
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
  set sdc_dir [file join $::env(PROJECT_ROOT) tests cases fft constraints]
}
# A revision with periods of its own names their folder, for this read only
if {[info exists fft_periods_dir]} {
  set sdc_dir $fft_periods_dir
  unset fft_periods_dir
}
source [file join $sdc_dir periods_$size.tcl]

# Clocks
if {$mode eq "shift"} {
  # One shift clock on every port, in phase, so that hops between domains are timed
  foreach port {clk_adc clk_fft clk_host} {
    create_clock -name $port -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports $port]
  }
} else {
  create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
  create_clock -name clk_fft -period $fft_period [get_ports clk_fft]
  create_clock -name clk_host -period $host_period [get_ports clk_host]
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
proc fft_port_budget {clock period inputs outputs} {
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
  set adc_budget $shift_period
  set fft_budget $shift_period
  set host_budget $shift_period
} else {
  set adc_budget $adc_period
  set fft_budget $fft_period
  set host_budget $host_period
}
fft_port_budget clk_adc $adc_budget \
  [get_ports {rst_adc in_valid in_data*}] [get_ports {in_ready in_reset_active}]
fft_port_budget clk_fft $fft_budget [get_ports rst_fft] {}
fft_port_budget clk_host $host_budget \
  [get_ports {rst_host out_ready cfg_valid cfg_addr* cfg_data*}] \
  [get_ports {out_valid out_data* out_last out_reset_active cfg_ready}]

# Scan ports: each is budgeted on the clock of the register at its end of the
# chain, so that a chain's first and last hop stay inside one clock in every
# mode. Budgeted on one clock for all, a chain that ended on clk_host, whose
# tree is shorter than clk_fft's, needed hold delay at its scan-out port that
# the functional crossing bound into that port could not take. Before
# stitching a scan port reaches no register and takes clk_fft.
proc fft_scan_port_clock {port registers} {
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
  return clk_fft
}
set fft_registers {}
foreach clock {clk_adc clk_fft clk_host} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set fft_registers [get_full_name $cell] $clock
  }
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [fft_scan_port_clock $port $fft_registers]
  if {[get_property $port direction] eq "input"} {
    fft_port_budget $clock [set [string range $clock 4 end]_budget] $port {}
  } else {
    fft_port_budget $clock [set [string range $clock 4 end]_budget] {} $port
  }
}
if {$mode eq "shift"} {
  fft_port_budget clk_fft $fft_budget [get_ports test_mode] {}
}
if {$mode eq "flow"} {
  # Scan enable and test mode are left free here only so that the flow times
  # the scan paths. Both hold still through every shift and every capture, so
  # the flow does not time paths from them: timed against one clock they
  # would stand as crossings into every domain's SE pins and clock gates.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Clock domain crossings
if {$mode ne "shift"} {
  # Gray pointers, the configuration handshake and the reset handshakes cross
  # through two-flop synchronizers: bound the delay, no hold relation. The
  # output FIFO's word is read into the falling-edge output bank half a
  # clk_host period after the read pointer moves, so clk_fft to clk_host gets
  # half that period. The bounds name clocks only, because the scan swap makes
  # every flop anew and would leave a bound on its old instance dangling.
  foreach from {clk_adc clk_fft clk_host} {
    foreach to {clk_adc clk_fft clk_host} {
      if {$from eq $to} continue
      set bound [expr {min([set [string range $from 4 end]_period], [set [string range $to 4 end]_period])}]
      if {$from eq "clk_fft" && $to eq "clk_host"} {
        set bound [expr {$host_period / 2}]
      }
      set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Shift mode's scope: which hold paths it leaves out, and why
if {$mode eq "shift"} {
  source [file join $sdc_dir fft_shift_scope.tcl]
}
