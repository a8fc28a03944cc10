# Runs the scan swap hook on a small netlist, as the floorplan stage would
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
read_verilog $::env(SWAP_NETLIST)
link_design $::env(SWAP_TOP)
source $::env(PROJECT_ROOT)/tcl/hooks/scan_swap.tcl
foreach inst [[ord::get_db_block] getInsts] {
  set se [$inst findITerm SE]
  set se_net [expr {$se == "NULL" || [$se getNet] == "NULL" ? "-" : [[$se getNet] getName]}]
  puts "SWAPPED [$inst getName] [[$inst getMaster] getName] $se_net"
}
