tests/cases/fft/rtl/fft_twiddle_rom.sv
tests/cases/fft/rtl/fft_clock_gate.sv
tests/cases/fft/rtl/fft_sram.sv
tests/cases/fft/rtl/fft_delay_line.sv
tests/cases/fft/rtl/fft_window_multiply.sv
tests/cases/fft_r2/rtl/fft_sdf_stage.sv
tests/cases/fft/rtl/fft_rotator.sv
tests/cases/fft_r2/rtl/fft_core.sv
tests/cases/fft/rtl/fft_async_fifo.sv
tests/cases/fft/rtl/fft_reset_agent.sv
tests/cases/fft/rtl/fft_reset_hub.sv
tests/cases/fft/rtl/fft_cfg_bridge.sv
tests/cases/fft_r2/rtl/fft_host_status.sv
tests/cases/fft_r2/rtl/fft_engine.sv
