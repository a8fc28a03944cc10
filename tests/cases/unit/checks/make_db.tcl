# Tiny placed database for the unit tests: NETLIST, TOP and DB come from the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $::env(NETLIST)
link_design $::env(TOP)
initialize_floorplan -die_area {0 0 30 30} -core_area {1 1 29 29} -site asap7sc7p5t

# spread the cells along the rows
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set x [expr {2 * $units}]
set row 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    $inst setLocation $x [expr {1080 + $row * 270}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + 3 * $units}]
    if {$x > 25 * $units} {
        set x [expr {2 * $units}]
        incr row 2
    }
}
write_db $::env(DB)
