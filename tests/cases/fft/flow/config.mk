# fft_engine on asap7, shared by the baseline and the tool flow.
# flow/run.py sets BLOCK_SIZE, PROJECT_ROOT, TEST_PLAN, STITCH, CORE_AREA and DIE_AREA.

export PLATFORM = asap7
export DESIGN_NAME = fft_engine
export DESIGN_NICKNAME ?= fft

BLOCK_DIR = $(PROJECT_ROOT)/tests/cases/fft

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
# The stock adder map and ABC's default script give slow RVT adders on asap7
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
ifeq ($(BLOCK_SIZE),reduced)
export VERILOG_TOP_PARAMS = LANES 1 LOG2N 4 DW 6 TW 6 SRAM_MIN_DELAY 8 SCAN_CHAINS 4
endif

# Constraints: the flow's own mode times scan paths with scan enable left free
export SDC_FILE = $(BLOCK_DIR)/constraints/fft.sdc
export FLOW_SDC = $(BLOCK_DIR)/constraints/fft.sdc
export SHIFT_SDC = $(BLOCK_DIR)/constraints/fft_shift.sdc

# Corners: repair at both, RVT only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The platform ships no layout of the SRAM, only its abstract
export GDS_ALLOW_EMPTY = fakeram7.*
export MACRO_PLACE_HALO = 6 4

# Floorplan: the scan swap runs before global placement, so the start's
# timing and utilization are those of the scan cells
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/tcl/hooks/scan_swap.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10

# Stitching after global placement
ifneq ($(STITCH),)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/tcl/hooks/stitch_$(STITCH).tcl
endif

# Clock tree and repair: the SDC is read again once the tree exists
export PRE_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

export SKIP_REPORT_METRICS = 1
