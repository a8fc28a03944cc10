# Slow-corner setup of a synthesized fft_engine before placement: the block's worst
# path and the endpoints that revision 2 changes
# openroad -exit timing_check.tcl, with DB (the synth stage's 1_synth.odb) and SDC set,
# and BLOCK_SIZE and PROJECT_ROOT as the flow sets them

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib {
  asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  fakeram7_256x32.lib
} {
  read_liberty $lib_dir/$lib
}
read_db $::env(DB)
read_sdc $::env(SDC)

# Pins tied to a constant (RAM data bits above 2*DW) have no check
proc worst_slack_of {label pins} {
  if {![llength $pins]} {
    puts "timing_check: $label: absent"
    return
  }
  set worst ""
  set checked 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
      continue
    }
    incr checked
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {!$checked} {
    error "timing_check: $label: none of [llength $pins] pins has a setup check"
  }
  puts [format "timing_check: %s: %d of %d pins checked, worst setup slack %.1f ps" \
    $label $checked [llength $pins] $worst]
}

report_worst_slack -max -digits 1

# Write data of the reorder RAMs
set reorder_data {}
foreach cell [get_cells -filter "ref_name == fakeram7_256x32"] {
  if {[string match "*g_reorder*" [get_full_name $cell]]} {
    lappend reorder_data {*}[get_pins -of_objects $cell -filter "direction == input && lib_pin_name =~ wd_in*"]
  }
}
worst_slack_of "reorder RAM wd_in" $reorder_data

# D pins of the last stage's output register, where the first revision has one
set last_stage {}
set stage [expr {$::env(BLOCK_SIZE) eq "full" ? 8 : 3}]
foreach cell [get_cells -filter "ref_name =~ DFF*"] {
  if {[string match "u_core.g_stage\\\[$stage\\\].u_stage.data_out*" [get_full_name $cell]]} {
    lappend last_stage {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
worst_slack_of "last stage data_out D" $last_stage

# Status bank and port
set status_bank {}
foreach cell [get_cells -filter "ref_name =~ DFF*"] {
  if {[string match "u_host_status.*" [get_full_name $cell]]} {
    lappend status_bank {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
worst_slack_of "status bank D" $status_bank
worst_slack_of "status port" [get_ports -quiet status*]
report_checks -path_delay max -group_path_count 1 -to $reorder_data -format full -digits 1
