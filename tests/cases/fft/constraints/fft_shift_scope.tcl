# fft_engine, shift mode: the hold paths it does not time, read by fft.sdc

# With scan enable at 1 a scan flop's next state is its SI whatever D holds
# (proved from the kit's Liberty functions in the unit tests), so no hold path
# from a register into a scan flop's D pin is real here. Ports keep their hold
# checks, and setup stays timed at the shift period, which bounds the crossings.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# The SRAMs run on clk_fft, hold no scan state and are not read while the
# chains shift. Data that crosses into them from the other clocks (the
# configuration bridge's held word, for one) is bounded for setup and has no
# hold relation in mission mode, and none here either. Paths from clk_fft's
# own registers keep their hold checks.
set srams [get_cells -filter "ref_name == fakeram7_256x32"]
if {[llength $srams]} {
  set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]
  foreach clock {clk_adc clk_host} {
    set_false_path -hold -from [all_registers -clock $clock] -to $sram_inputs
  }
}
