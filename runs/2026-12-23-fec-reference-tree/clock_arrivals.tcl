# Slow-corner clock arrival at every register clock pin and SRAM clock pin of a
# clock-built database, with the flow's placement parasitics and clock wire.
# ODB=4_1_cts.odb SDC=4_cts.sdc OUT=arrivals.tsv openroad -no_splash -exit clock_arrivals.tcl
set platform /opt/orfs/flow/platforms/asap7
foreach name {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
              SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins] {
  puts $out "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
foreach inst [get_cells -hier *u_macro*] {
  foreach pin [get_pins -of $inst -filter "name==clk"] {
    puts $out "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  }
}
close $out
