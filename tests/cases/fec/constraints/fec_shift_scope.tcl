# fec_decoder, shift mode: the hold paths it does not time, read by fec.sdc

# With scan enable at 1 a scan flop's next state is its SI whatever D holds
# (proved from the kit's Liberty functions in the unit tests), so no hold path
# from a register into a scan flop's D pin is real here. Ports, the SRAMs'
# inputs and the clock gates keep their hold checks, and setup stays timed at
# the shift period, which bounds the crossings.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
