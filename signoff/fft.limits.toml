# fft_engine: the specification's limits for sign-off of both flows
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
period_ns = 2.5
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
