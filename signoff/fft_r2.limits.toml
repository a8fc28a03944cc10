# fft_engine revision 2: the specification's limits for sign-off of both flows
kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 1.1

# Shift mode runs every clock at one shift period, in phase
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name = "clk_adc"
period_ns = 1.0
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name = "clk_fft"
period_ns = 2.56
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name = "clk_host"
period_ns = 1.1
uncertainty_ns = [0.005, 0.02]

[[timing.port]]
name = "*"
input_pct = [2, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock domain crossings, as the block's specification lists them. A scan-out
# port is budgeted on the clock of the register that ends its chain, so no
# path into one crosses clocks and none is listed.
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_agent.acknowledge", "u_adc_agent.request", "u_cfg_bridge.fft_acknowledge", "u_cfg_bridge.host_request", "u_host_agent.acknowledge", "u_host_agent.request", "u_in_fifo.read_gray", "u_in_fifo.write_gray", "u_out_fifo.read_gray", "u_out_fifo.write_gray", "u_reset_hub.hub_reset"]
reason = "Gray pointers of the two FIFOs and the request and acknowledge toggles of the reset and configuration handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_entry[*].entry_q", "u_out_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.write_data", "u_cfg_bridge.write_address"]
reason = "configuration address and data, held from the request until the synchronized acknowledge returns"
