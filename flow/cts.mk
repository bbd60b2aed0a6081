# clock tree: the repair runs in the hook, after the constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TNR_ROOT)/flow/scripts/cts_setup.tcl
export POST_CTS_TCL = $(TNR_ROOT)/flow/scripts/cts_repair.tcl
export TNR_FUNC_SDC = $(TNR_ROOT)/constraints/tnr_func.sdc
export HOLD_SLACK_MARGIN = 5

# each SRAM's own clock buffer, of the tree's family, and the sizes that may trim its arrival;
# smaller ones leave the SRAM's clock pin too slow an edge
export TNR_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export TNR_SRAM_CLOCK_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# SRAM clocks lead the mean of their registers by up to this much, and a leaf clock gate
# whose registers are further than this from the mean moves in its branch (ps)
export TNR_SRAM_CLOCK_LEAD = 20
export TNR_GATE_SKEW = 12

# scan_en leaves whose edge at the SE pins is slower than this (ps, slow corner, placed
# wires) are rebuilt with a stronger buffer; the pins' limit is 320 ps
export TNR_SCAN_EN_SLEW = 150
# a scan_en load further than this (um, Manhattan) from the middle of its leaf joins a nearer leaf
export TNR_SCAN_EN_REACH = 60
export TNR_SCAN_EN_BUFFER = BUFx12f_ASAP7_75t_R

# useful skew after the tree: ends within TNR_SKEW_TARGET of missing setup whose registers
# keep TNR_SKEW_KEEP ps behind them after a buffer's delay (about TNR_SKEW_STEP ps) get a
# clock buffer of their own, round by round; the scan paths into them are then repaired
# for hold in shift with this margin (ps)
export TNR_SKEW_TARGET = 5
export TNR_SKEW_KEEP = 20
export TNR_SKEW_STEP = 15
export TNR_SKEW_ROUNDS = 4
export TNR_SKEW_BUFFER = BUFx4f_ASAP7_75t_L
export TNR_SKEW_SCAN_HOLD = 10
export TNR_SKEW_PORT_LATE = 25
# the routed stage takes ends within this much of missing (ps), for the repair's own spread
export TNR_SKEW_ECO_TARGET = 10
