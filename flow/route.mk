# CLOCK TREE
# The macros' clock gates come off the clock net for the tree builder and
# are then driven from the register tree, so that the macro clock pins lie
# LMF_MACRO_CLOCK_LEAD ps ahead of the registers' mean arrival.
# LMF_CTS_TOOL_ARGS holds the tree builder's own limits.
export PRE_CTS_TCL = $(LMF_FLOW)/cts_prepare.tcl
export LMF_MACRO_GATE_CELL = ICGx8DC_ASAP7_75t_L
export LMF_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export LMF_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_ARGS = -buf_list $(LMF_CLOCK_BUFFER) -root_buf $(LMF_CLOCK_ROOT_BUFFER) $(LMF_CTS_TOOL_ARGS)
export LMF_MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export LMF_MACRO_TAP_BUFFER = BUFx4_ASAP7_75t_L
export LMF_MACRO_CLOCK_LEAD = 5
export LMF_MACRO_TRIM_BUFFER = BUFx2_ASAP7_75t_L
export LMF_MACRO_TRIM_PS = 10
export POST_CTS_TCL = $(LMF_FLOW)/cts_finish.tcl

# REPAIR AFTER THE TREE
# The constraints are read again after the tree (cts_finish.tcl), where the
# flow no longer knows their path.
export SKIP_CTS_REPAIR_TIMING = 1
export LMF_SDC_FILE ?= $(abspath $(LMF_FLOW)/../constraints/lmf_func.sdc)
export HOLD_SLACK_MARGIN = 5
export LMF_HOLD_MARGIN_SCAN = 14
export LMF_HOLD_SCAN_BUFFER = BUFx2_ASAP7_75t_R

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(LMF_FLOW)/grt_layers.tcl
export LMF_GRT_UPPER_ADJUSTMENT = 0.10

# REPORTS
# Hold repair names its buffers so; the share is counted by name.
export LMF_HOLD_CELL_NAMES = hold*
