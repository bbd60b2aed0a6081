FLOW_BUILD ?= $(BUILD)/flow
CHECK_BUILD ?= $(BUILD)/checks
TNR_OUTLINE ?= $(FLOW_BUILD)/outline.mk
RTL_SOURCES ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

include tools/checks.mk

# the final layout; LAYOUT_SPEF= (empty) estimates the parasitics from the placement.
# The layout's files are read, never made: no check target depends on a flow target.
LAYOUT_DEF ?= $(FLOW_BUILD)/final/tnr.def
LAYOUT_SPEF ?= $(FLOW_BUILD)/orfs/results/asap7/tnr/base/6_final.spef

# given on each command line, not exported, so that a configuration's own checks
# (signoff-NAME) take its layout and not the calling make's
LAYOUT_FILES = LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF)

.PHONY: check-cells check-cells-fault check-idle-power check-idle-power-fault check-clock-tree check-clock-tree-fault compare-builds FORCE

# cell counts and SLVT share on the final DEF
CHECK_CELLS = python3 scripts/check_cells.py --config flow/config.mk --outline $(TNR_OUTLINE)

check-cells:
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; $(CHECK_CELLS) $(LAYOUT_DEF) | tee $(CHECK_BUILD)/cells.txt

check-cells-fault:
	@mkdir -p $(CHECK_BUILD)/fault
	python3 scripts/check_cells.py --break-slvt $(LAYOUT_DEF) $(CHECK_BUILD)/fault/all_slvt.def
	@if $(CHECK_CELLS) $(CHECK_BUILD)/fault/all_slvt.def > $(CHECK_BUILD)/fault/all_slvt.log 2>&1; then \
	  echo "check-cells passed a layout with every cell SLVT"; exit 1; \
	fi
	@grep -q '^FAIL slvt_share' $(CHECK_BUILD)/fault/all_slvt.log || { cat $(CHECK_BUILD)/fault/all_slvt.log; exit 1; }
	@grep '^FAIL' $(CHECK_BUILD)/fault/all_slvt.log
	@echo "every cell SLVT: failed as expected"

# idle power: activity of the workload run's windows on the final netlist. POWER_ROOT
# holds the bench and the RTL that the netlist was synthesized from (an ECO's patched copy)
POWER_BUILD = $(CHECK_BUILD)/power
POWER_ROOT ?= .
POWER_SOURCES = $(RTL_SOURCES) $(wildcard $(POWER_ROOT)/tb/*.sv $(POWER_ROOT)/tb/models/*.sv) $(POWER_ROOT)/tb/bench.f \
	$(addprefix $(POWER_ROOT)/tests/power/,main.cpp power.vlt run.sh)

# the lane count of the netlist, copied from the flow's record only when it changes
$(POWER_BUILD)/lanes.txt: FORCE
	@mkdir -p $(@D)
	@test -s $(FLOW_BUILD)/lanes.txt || { echo "$(FLOW_BUILD)/lanes.txt is missing"; exit 1; }
	@cmp -s $(FLOW_BUILD)/lanes.txt $@ || cp $(FLOW_BUILD)/lanes.txt $@

$(POWER_BUILD)/windows.txt: $(POWER_SOURCES) $(POWER_BUILD)/lanes.txt
	bash $(POWER_ROOT)/tests/power/run.sh $(abspath $(POWER_BUILD)) $$(cat $(POWER_BUILD)/lanes.txt)

# register and port activity of one window on the layout's netlist
define window_activity
	@set -o pipefail; python3 scripts/saif_activity.py --saif $(POWER_BUILD)/$(1).saif --def $(LAYOUT_DEF) \
	  --registers $(dir $(TNR_NETLIST))registers.tsv \
	  --out $(POWER_BUILD)/$(1)_activity.tsv --window-ps $$(awk '$$1 == "$(1)" { print $$4 ":" $$5 }' $(POWER_BUILD)/windows.txt) \
	  | tee $(POWER_BUILD)/$(1)_activity.log || { rm -f $(POWER_BUILD)/$(1)_activity.tsv; exit 1; }
endef

# power of one window: the report's name, the window, then settings
window_power = $(LAYOUT_FILES) LAYOUT_SDC=constraints/tnr_func.sdc LAYOUT_CORNERS=typical \
	POWER_ACTIVITY=$(POWER_BUILD)/$(2)_activity.tsv POWER_REPORT=$(POWER_BUILD)/$(1).power $(3) \
	$(LAYOUT_TCL) scripts/window_power.tcl > $(POWER_BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(POWER_BUILD)/$(1).log; rm -f $(POWER_BUILD)/$(1).power; exit 1; }

check-idle-power: $(POWER_BUILD)/windows.txt
	$(call window_activity,busy)
	$(call window_activity,idle)
	$(call window_power,busy,busy)
	$(call window_power,idle,idle)
	@python3 scripts/check_idle_power.py --busy $(POWER_BUILD)/busy.power --idle $(POWER_BUILD)/idle.power \
	  --out $(POWER_BUILD)/idle_power.txt

check-idle-power-fault: $(POWER_BUILD)/windows.txt
	@mkdir -p $(CHECK_BUILD)/fault
	$(call window_activity,busy)
	$(call window_activity,idle)
	$(call window_power,busy,busy)
	$(call window_power,idle_gates_open,idle,POWER_GATES_OPEN=1)
	@if python3 scripts/check_idle_power.py --busy $(POWER_BUILD)/busy.power --idle $(POWER_BUILD)/idle_gates_open.power \
	  > $(CHECK_BUILD)/fault/idle_gates_open.log 2>&1; then \
	  cat $(CHECK_BUILD)/fault/idle_gates_open.log; echo "check-idle-power passed with every clock gate open"; exit 1; \
	fi
	@grep '^FAIL idle_power' $(CHECK_BUILD)/fault/idle_gates_open.log || { cat $(CHECK_BUILD)/fault/idle_gates_open.log; exit 1; }
	@echo "every clock gate open: failed as expected"

# clock tree figures in each mode at the slow and fast corners
TREE_BUILD = $(CHECK_BUILD)/clock_tree
TREE_RUNS = func:slow func:fast shift:slow shift:fast
TREE_EXPECT = --expect clk:flop,gate,sram --expect ring_clk:flop

# one session: the report's name, the SDC, the corner
clock_tree = $(LAYOUT_FILES) LAYOUT_SDC=$(2) LAYOUT_CORNERS=$(3) CLOCK_TREE_REPORT=$(TREE_BUILD)/$(1).tsv \
	$(LAYOUT_TCL) scripts/clock_tree.tcl > $(TREE_BUILD)/$(1).log 2>&1 \
	|| { tail -20 $(TREE_BUILD)/$(1).log; rm -f $(TREE_BUILD)/$(1).tsv; exit 1; }

check-clock-tree:
	@mkdir -p $(TREE_BUILD)
	$(call clock_tree,func_slow,constraints/tnr_func.sdc,slow)
	$(call clock_tree,func_fast,constraints/tnr_func.sdc,fast)
	$(call clock_tree,shift_slow,constraints/tnr_shift.sdc,slow)
	$(call clock_tree,shift_fast,constraints/tnr_shift.sdc,fast)
	@python3 scripts/check_clock_tree.py $(TREE_EXPECT) --out $(TREE_BUILD)/clock_tree.txt \
	  $(foreach run,$(TREE_RUNS),$(run):$(TREE_BUILD)/$(subst :,_,$(run)).tsv)

# a clock-path slew limit below any real tree must fail
check-clock-tree-fault:
	@mkdir -p $(TREE_BUILD) $(CHECK_BUILD)/fault
	cp constraints/tnr_func.sdc $(CHECK_BUILD)/fault/tnr_func_slew.sdc
	echo 'set_max_transition -clock_path 5 [all_clocks]' >> $(CHECK_BUILD)/fault/tnr_func_slew.sdc
	$(call clock_tree,func_slew_slow,$(CHECK_BUILD)/fault/tnr_func_slew.sdc,slow)
	@if python3 scripts/check_clock_tree.py $(TREE_EXPECT) --out $(CHECK_BUILD)/fault/clock_slew.txt \
	  func:slow:$(TREE_BUILD)/func_slew_slow.tsv > $(CHECK_BUILD)/fault/clock_slew.log 2>&1; then \
	  echo "check-clock-tree passed a 5 ps clock slew limit"; exit 1; \
	fi
	@grep -q '^FAIL slew' $(CHECK_BUILD)/fault/clock_slew.log || { cat $(CHECK_BUILD)/fault/clock_slew.log; exit 1; }
	@grep '^FAIL slew' $(CHECK_BUILD)/fault/clock_slew.log | cut -c 1-200
	@echo "a 5 ps clock slew limit: failed as expected"

# two flow builds of the same inputs must hold the same database, DEF, netlists and GDS
COMPARE_WITH ?=

compare-builds:
	@test -n "$(COMPARE_WITH)" || { echo "compare-builds needs COMPARE_WITH=FLOW_BUILD_FOLDER"; exit 1; }
	python3 scripts/compare_builds.py $(FLOW_BUILD) $(COMPARE_WITH)

FORCE:
