# fec_decoder: what the runs read after the start, shared by the baseline and
# the tool flow. flow/run.py keys the runs' stages, not the start, on this file.

# Stitching after global placement
ifneq ($(STITCH),)
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/tcl/hooks/stitch_$(STITCH).tcl
# Between the tree and repair, each flow's own step (post_cts.tcl sources it)
export POST_CTS_STITCH_TCL = $(PROJECT_ROOT)/tcl/hooks/post_cts_$(STITCH).tcl
endif

# Clock tree and repair: the SDC is read again once the tree exists
export PRE_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/tcl/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
# The functional mode, for the tool flow's reorder after the tree
export FUNC_SDC = $(BLOCK_DIR)/constraints/fec_func.sdc
export TNS_END_PERCENT = 100
