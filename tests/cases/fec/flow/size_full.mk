# fec_decoder at full size: the RTL's default parameters.
