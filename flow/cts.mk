# clock tree: the repair runs in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TNR_ROOT)/flow/scripts/cts_setup.tcl
export POST_CTS_TCL = $(TNR_ROOT)/flow/scripts/cts_repair.tcl
export TNR_FUNC_SDC = $(TNR_ROOT)/constraints/tnr_func.sdc
export HOLD_SLACK_MARGIN = 5

# each SRAM's own clock buffer, of the tree's family
export TNR_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
