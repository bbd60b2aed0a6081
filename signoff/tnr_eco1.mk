# ECO 1 on the base: its layout goals, and the own checks that read its folder and its patched
# sources (equivalence proves its netlist against them, the idle-power workload runs the
# patched bench on them). The floorplan check reads the final layout, since the ECO keeps
# the base's floorplan and has no placement stage of its own; checks and simulations
# build in the ECO's folder
ECO_BASE = $(BUILD)/flow
FLOW_BUILD = $(BUILD)/eco/eco1
SIGNOFF_LAYOUT = eco1 eco1-views
SIGNOFF_OWN_CHECKS = check-floorplan check-layout check-cells check-clock-tree check-idle-power \
	check-scan check-xprop equivalence eco1-moves eco-moves-fault
RTL_SOURCES = $(FLOW_BUILD)/src/rtl/tnr_pkg.sv \
	$(filter-out %/tnr_pkg.sv,$(sort $(wildcard $(FLOW_BUILD)/src/rtl/*.sv)))
SCAN_REPORT = $(FLOW_BUILD)/eco.log
PLACED_DEF = $(FLOW_BUILD)/final/tnr.def
POWER_ROOT = $(FLOW_BUILD)/src
CHECK_BUILD = $(FLOW_BUILD)/checks
SIM_BUILD = $(FLOW_BUILD)/sim
