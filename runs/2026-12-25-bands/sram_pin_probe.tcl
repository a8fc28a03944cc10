# Times the first survivor SRAM's input pins in a global-routed FEC database
# with placement parasitics (openroad -exit sram_pin_probe.tcl); the paths
# are printed for addr_in[7]. The database path is that of the build folder.
set d /var/cache/basilisk-rel4/build/fec_full/results/asap7/fec/baseline1
set L /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners slow fast
foreach f [glob $L/*_RVT_SS_*] { read_liberty -corner slow $f }
read_liberty -corner slow $L/fakeram7_256x32.lib
foreach f [glob $L/*_RVT_FF_*] { read_liberty -corner fast $f }
read_liberty -corner fast $L/fakeram7_256x32.lib
read_db $d/5_1_grt.odb
read_sdc $d/5_1_grt.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set m u_core.u_survivors.g_bank\[0\].g_macro\[0\].u_macro
foreach p {addr_in[7] addr_in[4] wd_in[0] wd_in[15] wd_in[31] ce_in we_in} {
  set pin [get_pins $m/$p]
  # slacks in ps (the kit's time unit)
  puts "PIN $p hold_slack_rise [format %.1f [expr {[get_property $pin slack_min_rise]}]] hold_fall [format %.1f [expr {[get_property $pin slack_min_fall]}]] setup_rise [format %.1f [expr {[get_property $pin slack_max_rise]}]] setup_fall [format %.1f [expr {[get_property $pin slack_max_fall]}]]"
}
report_checks -path_delay min -through [get_pins $m/addr_in[7]] -corner fast -fields {slew cap} -digits 3
report_checks -path_delay max -through [get_pins $m/addr_in[7]] -corner slow -digits 3
