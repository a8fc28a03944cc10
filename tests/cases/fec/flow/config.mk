# fec_decoder on asap7, shared by the baseline and the tool flow.
# flow/run.py sets BLOCK_SIZE, PROJECT_ROOT, TEST_PLAN, STITCH, CORE_AREA and DIE_AREA.
#
# This file holds what the start reads (synthesis, floorplan, global
# placement); size_$(BLOCK_SIZE).mk holds what differs between the sizes, and
# variant.mk what the runs read after the start. flow/run.py keys each stage
# on the files it reads, so a change to the reduced size or to the later
# stages does not make a new full-size start.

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
# No delay target for ABC. The flow would take the first -period of the SDC,
# which here is a Tcl variable.
export ABC_CLOCK_PERIOD_IN_PS =
include $(BLOCK_DIR)/flow/size_$(BLOCK_SIZE).mk

# Constraints: the flow's own mode times scan paths with scan enable left free
export SDC_FILE = $(BLOCK_DIR)/constraints/fec.sdc
export FLOW_SDC = $(BLOCK_DIR)/constraints/fec.sdc
export SHIFT_SDC = $(BLOCK_DIR)/constraints/fec_shift.sdc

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
# Rows stop where the placement halo does, so that no sliver of rows is left
# between a halo and the core edge out of reach of the ground straps
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 4

# Floorplan: the scan swap runs before global placement, so the start's
# timing and utilization are those of the scan cells
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/tcl/hooks/scan_swap.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10

export SKIP_REPORT_METRICS = 1

include $(BLOCK_DIR)/flow/variant.mk
