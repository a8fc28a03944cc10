# fft_engine, functional mode: the checks it does not make, read by fft_func.sdc

# With scan enable at 0 a scan flop's next state is its D whatever SI holds
# (proved from the kit's Liberty functions in the unit tests), but the kit's
# scan flops keep unconditional setup and hold arcs on SI. Without this every
# scan hop is timed as a functional path, and a hop from another clock stands
# as a crossing. The checks are disabled rather than cut by a false path,
# which would leave those crossings unbounded. The flow's own mode keeps them,
# so that the scan hops get hold repair.
set scan_masters [get_lib_cells -quiet {*/SDFH* */SDFL*}]
if {[llength $scan_masters]} {
  set_disable_timing -from CLK -to SI $scan_masters
}
