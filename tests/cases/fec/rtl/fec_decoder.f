fec_clock_gate.sv
fec_async_fifo.sv
fec_reset_agent.sv
fec_reset_hub.sv
fec_acs_array.sv
fec_survivor_memory.sv
fec_core.sv
fec_decoder.sv
