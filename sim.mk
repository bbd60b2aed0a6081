SIM_BUILD ?= $(BUILD)/sim
FLOW_BUILD ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLACED_DEF ?= $(FLOW_BUILD)/place/placed.def
RTL_SOURCES ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TEST_MODELS = $(sort $(wildcard tb/models/*.sv))
SIM_SEED ?= 1

include tools/sim.mk

.PHONY: check-scan check-scan-fault check-xprop check-xprop-fault

# scan shift on the layout's netlist: the final one once it is written, else one from the
# final or the placed DEF
SCAN_BUILD = $(SIM_BUILD)/scan
SCAN_DEF ?= $(or $(wildcard $(FLOW_BUILD)/final/tnr.def),$(PLACED_DEF))
SCAN_REPORT ?= $(FLOW_BUILD)/orfs/logs/asap7/tnr/base/3_1_place_gp_skip_io.log
SCAN_NETLIST ?= $(or $(wildcard $(FLOW_BUILD)/final/tnr.v),$(SCAN_BUILD)/tnr.v)
SCAN_FAULT_CHAIN ?= 7

$(SCAN_BUILD)/tnr.v: $(SCAN_DEF) tests/scan/netlist.tcl
	mkdir -p $(@D)
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$@ openroad -threads $(SIM_THREADS) -no_init -no_splash -exit \
	  tests/scan/netlist.tcl > $(SCAN_BUILD)/netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/netlist.log; exit 1; }

$(SCAN_BUILD)/cells.v: tests/scan/cell_models.py $(TEST_MODELS)
	python3 tests/scan/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@ --replace $(TEST_MODELS)

$(SCAN_BUILD)/chains.svh: tests/scan/chains.py $(SCAN_REPORT) $(SCAN_NETLIST)
	python3 tests/scan/chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $@

# run the shift testbench on a netlist: name, netlist
define scan_shift
	@mkdir -p $(SCAN_BUILD)
	@printf '%s\n' $(SCAN_BUILD)/cells.v $(TEST_MODELS) $(2) tests/scan/scan_tb.sv > $(SCAN_BUILD)/$(1).f
	@start=$$(date +%s); \
	$(call simulate,$(SCAN_BUILD)/$(1).log,$(SCAN_BUILD)/$(1).f,$(SIM_SEED),$(SIM_GATE_LEVEL) $(SIM_INCLUDE)$(SCAN_BUILD)); \
	echo $$? > $(SCAN_BUILD)/$(1).status; \
	echo "$(1): $$(( $$(date +%s) - start )) s, netlist $(2)" > $(SCAN_BUILD)/$(1).time; \
	grep -E '^(chain |scan:)|chains that do not' $(SCAN_BUILD)/$(1).log; cat $(SCAN_BUILD)/$(1).time
endef

check-scan: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/chains.svh $(SCAN_NETLIST)
	$(call scan_shift,shift,$(SCAN_NETLIST))
	@if [ "$$(cat $(SCAN_BUILD)/shift.status)" != 0 ] || ! grep -qE '^scan: [0-9]+ passed, 0 failed$$' $(SCAN_BUILD)/shift.log; then \
	  echo "check-scan: FAIL (see $(SCAN_BUILD)/shift.log)"; tail -5 $(SCAN_BUILD)/shift.log; exit 1; \
	fi
	@echo "check-scan: pass"

# scan_in of one chain tied low in a copy of the netlist must fail that chain alone
check-scan-fault: $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/chains.svh $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)/fault
	sed -E "s/\.(\w+)\(scan_in\[$(SCAN_FAULT_CHAIN)\]\)/.\1(1'b0)/" $(SCAN_NETLIST) > $(SCAN_BUILD)/fault/tnr.v
	@! cmp -s $(SCAN_NETLIST) $(SCAN_BUILD)/fault/tnr.v || { echo "check-scan-fault: scan_in[$(SCAN_FAULT_CHAIN)] not found in the netlist"; exit 1; }
	$(call scan_shift,shift_fault,$(SCAN_BUILD)/fault/tnr.v)
	@if [ "$$(cat $(SCAN_BUILD)/shift_fault.status)" = 0 ]; then \
	  echo "check-scan-fault: the broken chain $(SCAN_FAULT_CHAIN) passed"; exit 1; \
	fi
	@grep -qE 'chains that do not shift: $(SCAN_FAULT_CHAIN)$$' $(SCAN_BUILD)/shift_fault.log || { \
	  echo "check-scan-fault: chain $(SCAN_FAULT_CHAIN) alone was not reported"; tail -5 $(SCAN_BUILD)/shift_fault.log; exit 1; }
	@echo "check-scan-fault: chain $(SCAN_FAULT_CHAIN) failed as expected"

# control outputs after reset in the RTL, from unknown registers
XCHECK_BUILD = $(SIM_BUILD)/xcheck
XCHECK_FAULT_FILE = rtl/tnr_walk_fetch.sv

# run the reset testbench: name, sources
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(2) $(TEST_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/$(1).f
	@start=$$(date +%s); \
	$(call simulate,$(XCHECK_BUILD)/$(1).log,$(XCHECK_BUILD)/$(1).f,$(SIM_SEED),); \
	echo $$? > $(XCHECK_BUILD)/$(1).status; \
	echo "$(1): $$(( $$(date +%s) - start )) s" > $(XCHECK_BUILD)/$(1).time; \
	grep -E '^(xcheck:|  )|unknown outputs|did not complete' $(XCHECK_BUILD)/$(1).log; cat $(XCHECK_BUILD)/$(1).time
endef

check-xprop: $(RTL_SOURCES) $(TEST_MODELS) tests/xcheck/xcheck_tb.sv
	$(call xcheck_run,reset,$(RTL_SOURCES))
	@if [ "$$(cat $(XCHECK_BUILD)/reset.status)" != 0 ] || ! grep -qE '^xcheck: [0-9]+ passed, 0 failed$$' $(XCHECK_BUILD)/reset.log; then \
	  echo "check-xprop: FAIL (see $(XCHECK_BUILD)/reset.log)"; exit 1; \
	fi
	@echo "check-xprop: pass"

# the reset of m_axi_arvalid removed in a copy of its file must make that output unknown
check-xprop-fault: $(RTL_SOURCES) $(TEST_MODELS) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(XCHECK_BUILD)/fault
	sed "/^ *m_axi_arvalid <= 1'b0;$$/d" $(XCHECK_FAULT_FILE) > $(XCHECK_BUILD)/fault/$(notdir $(XCHECK_FAULT_FILE))
	@[ "$$(diff $(XCHECK_FAULT_FILE) $(XCHECK_BUILD)/fault/$(notdir $(XCHECK_FAULT_FILE)) | grep -c '^<')" = 1 ] || { \
	  echo "check-xprop-fault: the reset of m_axi_arvalid was not removed exactly once"; exit 1; }
	$(call xcheck_run,reset_fault,$(patsubst $(XCHECK_FAULT_FILE),$(XCHECK_BUILD)/fault/$(notdir $(XCHECK_FAULT_FILE)),$(RTL_SOURCES)))
	@if [ "$$(cat $(XCHECK_BUILD)/reset_fault.status)" = 0 ]; then \
	  echo "check-xprop-fault: the copy without the reset passed"; exit 1; \
	fi
	@grep -qE 'unknown outputs after reset:.* m_axi_arvalid( |$$)' $(XCHECK_BUILD)/reset_fault.log || { \
	  echo "check-xprop-fault: m_axi_arvalid was not reported"; exit 1; }
	@echo "check-xprop-fault: m_axi_arvalid reported unknown as expected"

# probe of what the rtl check's random runs reach: random inputs from reset, several seeds; it
# prints how often the lane's map stage loaded (runs/signoff_whole_r2.rst, runs/rtl_packed_arrays.rst)
# and judges nothing
RANDOM_BUILD = $(SIM_BUILD)/random_inputs
RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: probe-random-inputs
probe-random-inputs:
	@mkdir -p $(RANDOM_BUILD)
	@printf '%s\n' $(TEST_MODELS) $(RTL_SOURCES) tests/random_inputs/random_inputs_tb.sv > $(RANDOM_BUILD)/files.f
	@for seed in $(RANDOM_SEEDS); do \
	  $(call simulate,$(RANDOM_BUILD)/seed$$seed.log,$(RANDOM_BUILD)/files.f,$$seed) || { tail -5 $(RANDOM_BUILD)/seed$$seed.log; exit 1; }; \
	  grep -q '^RANDOM_RUN ' $(RANDOM_BUILD)/seed$$seed.log || { echo "seed $$seed: no figures"; exit 1; }; \
	  echo "seed $$seed: $$(grep '^RANDOM_RUN ' $(RANDOM_BUILD)/seed$$seed.log)"; \
	done

# every luma and chroma sample of every allowed frame size through the reference model with an
# identity mesh; the old target runs the same sweep on the model of the frozen RTL, and passes
# only when that sweep fails (make unit runs both)
.PHONY: check-identity-sweep check-identity-sweep-old
check-identity-sweep:
	bash tests/unit/identity/run.sh new

check-identity-sweep-old:
	bash tests/unit/identity/run.sh old
