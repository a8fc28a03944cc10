# fft_engine revision 2: the first revision's settings with its own RTL and constraints

include $(PROJECT_ROOT)/tests/cases/fft/flow/config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell cat $(PROJECT_ROOT)/tests/cases/fft_r2/rtl/fft_engine.f))

export SDC_FILE = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2.sdc
export FLOW_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2_shift.sdc
export FUNC_SDC = $(PROJECT_ROOT)/tests/cases/fft_r2/constraints/fft_r2_func.sdc
