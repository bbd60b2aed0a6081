# both ECOs on the base: the layout goals, and the own checks that read its folder and its
# patched sources (equivalence proves its netlist against them). The ECO takes the
# floorplan as it is, so check-floorplan does not apply, and check-idle-power is left
# out because its workload runs the bench of the project's root on the base RTL
ECO_BASE = $(BUILD)/flow
FLOW_BUILD = $(BUILD)/eco/rev
SIGNOFF_LAYOUT = rev rev-views
SIGNOFF_OWN_CHECKS = check-layout check-cells check-clock-tree check-scan check-xprop equivalence \
	rev-moves eco-moves-fault
RTL_SOURCES = $(FLOW_BUILD)/src/rtl/tnr_pkg.sv \
	$(filter-out %/tnr_pkg.sv,$(sort $(wildcard $(FLOW_BUILD)/src/rtl/*.sv)))
SCAN_REPORT = $(FLOW_BUILD)/eco.log
