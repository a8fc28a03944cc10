# fft_engine, functional mode: the paths it does not time, read by fft_func.sdc

# With scan enable at 0 a scan flop's next state is its D whatever SI holds
# (proved from the kit's Liberty functions in the unit tests), but the kit's
# scan flops keep unconditional setup and hold arcs on SI, so without this cut
# every scan hop is timed as a functional path, and a hop from a scan-in port
# or from another clock's cell stands as a crossing. The flow's own mode keeps
# these paths, so that the scan hops get hold repair.
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
}
