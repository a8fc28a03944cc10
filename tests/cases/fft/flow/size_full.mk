# fft_engine at full size: the RTL's default parameters.
