# fec_decoder on asap7: synthesis only, so far.
# BLOCK_SIZE and PROJECT_ROOT come from make's command line, as flow/run.py
# sets them; size_$(BLOCK_SIZE).mk holds what differs between the sizes.

export PLATFORM = asap7
export DESIGN_NAME = fec_decoder
export DESIGN_NICKNAME ?= fec

BLOCK_DIR = $(PROJECT_ROOT)/tests/cases/fec

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# The stock adder map and ABC's default script give slow RVT adders on asap7
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# ABC maps without a delay target, as it does for the FFT block, whose
# constraints give it no literal period
export ABC_CLOCK_PERIOD_IN_PS =
include $(BLOCK_DIR)/flow/size_$(BLOCK_SIZE).mk

export SDC_FILE = $(BLOCK_DIR)/constraints/fec_synth.sdc

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
