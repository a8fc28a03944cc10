fft_twiddle_rom.sv
fft_clock_gate.sv
fft_sram.sv
fft_delay_line.sv
fft_window_multiply.sv
fft_sdf_stage.sv
fft_rotator.sv
fft_core.sv
fft_async_fifo.sv
fft_reset_agent.sv
fft_reset_hub.sv
fft_cfg_bridge.sv
fft_engine.sv
