# fft_engine's reduced configuration, for CI: every feature of the full block
# (three clocks, both edges, clock gates, SRAMs) at about 5,000 cells.
export VERILOG_TOP_PARAMS = LANES 1 LOG2N 4 DW 6 TW 6 SRAM_MIN_DELAY 8 SCAN_CHAINS 4
