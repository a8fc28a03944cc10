# fft_engine revision 2: the first revision's constraints and the status port

# The flow reads a copy of this file from its results folder
if {[info exists ::env(PROJECT_ROOT)]} {
  set fft_r2_first [file join $::env(PROJECT_ROOT) tests cases fft constraints]
} else {
  set fft_r2_first [file join [file dirname [file normalize [info script]]] .. .. fft constraints]
}
source [file join $fft_r2_first fft.sdc]

# Status is launched on the falling edge of clk_host, as out_data is
fft_port_budget clk_host $host_budget {} [get_ports status*]
