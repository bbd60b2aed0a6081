TNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TNR_SCRIPTS = $(TNR_ROOT)/flow/scripts

export DESIGN_NAME = tnr
export PLATFORM = asap7

# libraries: slow corner, every threshold, fakeram views (typical only)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# timing corners: slow for setup, fast for hold, the fakeram views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform bars every scan cell; repair may size SDFH, never pick another flop
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* SDFHx4* DFF* DHL* DLL*

# synthesis runs ahead of the flow
export SYNTH_NETLIST_FILES = $(TNR_NETLIST)
export SDC_FILE = $(TNR_ROOT)/constraints/tnr_func.sdc
export NUM_CORES = 8

# the stage reports of the flow's own are left out; the project's scripts write their own
export SKIP_REPORT_METRICS = 1

# floorplan: outline from the synthesized area, macro rows, pins, scan swap
-include $(TNR_OUTLINE)
export TNR_UTILIZATION = 0.56
# the core fixed at RTL freeze (commit 58841d6), sized from that netlist at 56% of the free area
export TNR_CORE_WIDTH = 355.320
export TNR_CORE_HEIGHT = 178.200
export TNR_CORE_MARGIN = 1.08
export TNR_CHANNEL_MIN = 8.64
export TNR_PAIR_GAP = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(TNR_ROOT)/flow/scripts/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(TNR_ROOT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(TNR_ROOT)/flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(TNR_ROOT)/flow/scripts/macros.tcl
export TAPCELL_TCL = $(TNR_ROOT)/flow/scripts/taps.tcl
export PDN_TCL = $(TNR_ROOT)/flow/scripts/grid.tcl

# signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement: timing driven at the real clock, chains stitched after the first pass
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TNR_ROOT)/flow/scripts/scan_stitch.tcl
# the buffer that an input gets again when a repair has taken its own
export TNR_PORT_BUFFER = BUFx6f_ASAP7_75t_SL
export POST_DETAIL_PLACE_TCL = $(TNR_ROOT)/flow/scripts/placement.tcl

# settings of the later stages
include $(TNR_ROOT)/flow/cts.mk
include $(TNR_ROOT)/flow/route.mk
