# command lines of the synthesis and layout tools; the project's targets call these

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis of the whole design at the slow corner on eight threads, given the folder, the lanes,
# the sources and, for an ECO, a file of registers that get no clock gate and the choices of
# the synthesis before it (choices.txt, which every synthesis writes beside its netlist)
define synthesize
	mkdir -p $(1)
	TNR_UNGATED=$(4) TNR_LIKE=$(5) gatesyn tools/synth.tcl $(1) constraints/tnr_func.sdc $(2) $(3) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
	grep -E 'FLOW-04[0-9]' $(1)/synth.log > $(1)/summary.txt || true
endef

# layout: the stock flow with its steps run by laypnr
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_SETTINGS = tools/repair.tcl
LAYOUT_CTS_SETTINGS = tools/cts.tcl
LAYOUT_ECO_SETTINGS = tools/eco.tcl

# the tree builder spends skew on timing unless a bound is given, and builds with
# the flip-flops' threshold unless told: low-threshold buffers shorten the tree
LAYOUT_CTS_ARGS = -repair_clock_nets -max_skew 30 -max_sink_slew 60 \
	-buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	TNR_REPAIR_SETTINGS=$(CURDIR)/$(LAYOUT_SETTINGS) \
	TNR_CTS_SETTINGS=$(CURDIR)/$(LAYOUT_CTS_SETTINGS) \
	TNR_ECO_SETTINGS=$(CURDIR)/$(LAYOUT_ECO_SETTINGS) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	TNR_REPORTS=$(abspath $(FLOW_BUILD)) \
	TNR_NETLIST=$(abspath $(TNR_NETLIST)) \
	TNR_OUTLINE=$(abspath $(TNR_OUTLINE))

# the team's own tools must be on the path before any stage starts
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
