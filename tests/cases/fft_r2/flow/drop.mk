# fft_engine revision 2 is a netlist drop: the stitch hook carries revision 1's
# released chains onto it. flow/run.py gives make this file in every stage
# after the start. The released run is revision 1's tool flow of the same
# size in this build folder, which must be made first, or the folder that a
# non-empty RELEASED_RUN names in the environment (a kept copy of a release).

RELEASED_RUN := $(or $(RELEASED_RUN),$(PROJECT_ROOT)/build/fft_$(BLOCK_SIZE)/results/asap7/fft/tool)
export RELEASED_CHAIN_PLAN = $(RELEASED_RUN)/scan_reorder/plan.json
export RELEASED_DB = $(RELEASED_RUN)/4_1_reorder_input.odb
export RELEASED_TEST_PLAN = $(PROJECT_ROOT)/tests/cases/fft/plan_$(BLOCK_SIZE).toml
export RENAME_MAP = $(PROJECT_ROOT)/tests/cases/fft_r2/rename_$(BLOCK_SIZE).map
