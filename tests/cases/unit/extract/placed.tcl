# Builds a small placed database for the odb reader test: a macro, a hard and
# a soft placement blockage, a dont-touch cell, placed pins and a tie cell.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lib {asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
             asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz fakeram7_256x32.lib} {
  read_liberty $platform/lib/NLDM/$lib
}
read_verilog $::env(CASE_DIR)/placed.v
link_design placed
initialize_floorplan -die_area {0 0 60 60} -core_area {2 2 58 58} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place {name x y} {
  global block dbu
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
place u_tie 5 5
place u_clk_inv 6 5
place u_icg 8 5
place {u_core\/a_reg\[0\]} 10 10
place {u_core\/b_reg\[1\]} 12.5 10
place u_keep_reg 15 20
place u_out 20 20
set ram [$block findInst u_ram]
$ram setLocation [expr {30 * $dbu}] [expr {10 * $dbu}]
$ram setPlacementStatus FIRM
[$block findInst u_keep_reg] setDoNotTouch 1

odb::dbBlockage_create $block [expr {5 * $dbu}] [expr {40 * $dbu}] [expr {15 * $dbu}] [expr {50 * $dbu}]
set soft [odb::dbBlockage_create $block [expr {20 * $dbu}] [expr {40 * $dbu}] [expr {25 * $dbu}] [expr {50 * $dbu}]]
$soft setSoft

place_pin -pin_name clk -layer M4 -location {0.5 30} -pin_size {0.1 0.1}
place_pin -pin_name dout -layer M4 -location {59.5 30} -pin_size {0.1 0.1}
write_db $::env(OUT_DB)
