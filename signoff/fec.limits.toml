# fec_decoder: the specification's limits for sign-off of both flows
kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 1.21

# Shift mode runs both clocks at one shift period, in phase
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name = "clk_io"
period_ns = 1.5
uncertainty_ns = [0.005, 0.02]

[[timing.clock]]
name = "clk_core"
period_ns = 1.21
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
from = ["u_in_fifo.read_gray", "u_in_fifo.write_gray", "u_out_fifo.read_gray", "u_out_fifo.write_gray", "u_reset_hub.hub_reset", "u_io_reset.request", "u_io_reset.acknowledge"]
reason = "Gray pointers of the two FIFOs and the request, acknowledge and hub reset of the reset handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_entry[*].entry_q", "u_out_fifo.g_entry[*].entry_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
