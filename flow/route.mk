# global route: layer adjustments, repair at both corners on the routes, then reports
export PRE_GLOBAL_ROUTE_TCL = $(TNR_ROOT)/flow/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TNR_ROOT)/flow/scripts/grt_report.tcl

# detailed route on M2 to M7, antenna repair after it
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(TNR_ROOT)/flow/scripts/route_report.tcl

# fillers after routing: no decap cells, whose M1 shapes can break spacing to routed wires
export TNR_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# the final stage reads every mode's constraints once more, for names that match nothing
export TNR_MODE_SDCS = $(TNR_ROOT)/constraints/tnr_func.sdc $(TNR_ROOT)/constraints/tnr_shift.sdc
