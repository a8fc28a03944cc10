# fft_engine revision 2: the first revision's settings with its own RTL and constraints

include $(PROJECT_ROOT)/tests/cases/fft/flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/tests/cases/fft_r2/rtl/fft_engine.f))

export SDC_FILE = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2.sdc
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2_shift.sdc
export FUNC_SDC = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2_func.sdc

# flow/run.py sizes the core from the halo written in this file, not in the
# included one, so the first revision's value is repeated here. Make stops if
# the two ever differ.
first_revision_halo := $(MACRO_PLACE_HALO)
export MACRO_PLACE_HALO = 6 4
ifneq ($(first_revision_halo),$(MACRO_PLACE_HALO))
$(error fft_r2 config.mk: MACRO_PLACE_HALO is $(MACRO_PLACE_HALO), the first revision's is $(first_revision_halo))
endif
