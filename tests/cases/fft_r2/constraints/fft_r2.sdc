# fft_engine revision 2: the first revision's constraints and the status port

# The flow reads a copy of this file from its results folder. Revision 2
# runs clk_fft at a period of its own, so its periods file is its own too.
if {[info exists ::env(PROJECT_ROOT)]} {
  set fft_r2_first [file join $::env(PROJECT_ROOT) tests cases fft constraints]
  set fft_periods_dir [file join $::env(PROJECT_ROOT) tests cases fft_r2 constraints]
} else {
  set fft_r2_first [file join [file dirname [file normalize [info script]]] .. .. fft constraints]
  set fft_periods_dir [file dirname [file normalize [info script]]]
}
source [file join $fft_r2_first fft.sdc]

# Status is launched on the falling edge of clk_host, as out_data is
fft_port_budget clk_host $host_budget {} [get_ports status*]
