EQ_BUILD ?= $(FLOW_BUILD)/equivalence
EQ_DEF ?= $(FINAL_DEF)
EQ_NETLIST ?= $(EQ_BUILD)/tnr.v
EQ_HINTS = $(dir $(TNR_NETLIST))hints
EQ_THREADS ?= 4
EQ_WALL ?= 1800

EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram_256x128.lib

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)

# scan_out is tied low in the RTL and driven by the chains in the layout, so
# it leaves both sides; cells without pins (taps, fill) are dropped
EQ_CANDIDATE = perl -ne 'print unless /^\s*\w+\s+\S+\s*\(\s*\);\s*$$/' $(1) | perl -0777 -pe \
	's/(module\s+tnr\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s or die "no scan_out port\n"; \
	s/^[ \t]*output[ \t]+\[15:0\][ \t]+scan_out[ \t]*;/ wire [15:0] scan_out;/m or die "no scan_out output\n"'

# the reset is held for the interface's minimum of 32 clk cycles
define eq_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'tnr'
verilog_design2_top: 'tnr'
liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(strip $(patsubst %,'%',$(EQ_LIBS))))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 32
hints: ['in/hints']
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_WALL)
report_json: report.json
log_file: eqcheck.log
endef
export eq_job

# one proof in its own folder, given the netlist and the folder, and for an ECO
# its sources and the hints of its synthesis; eqcheck refuses paths through a
# link and inputs in its working folder, so it runs in the resolved folder with
# every input one level below
define eq_prove
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top tnr -G LANES=$(LANES) --names slang $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --threads $(EQ_THREADS) --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(or $(3),$(RTL_SOURCES)) \
	  > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	$(call EQ_CANDIDATE,$(1)) > $(2)/in/net.v
	cp -rl $(or $(4),$(EQ_HINTS)) $(2)/in/hints 2>/dev/null || { rm -rf $(2)/in/hints; cp -r $(or $(4),$(EQ_HINTS)) $(2)/in/hints; }
	echo "$$eq_job" > $(2)/job.yaml
	@folder=$$(realpath $(2)) && start=$$(date +%s) && \
	  (cd $$folder && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit.txt) && \
	  echo "$$(( $$(date +%s) - start )) s, exit $$(cat $$folder/exit.txt)" > $$folder/time.txt && \
	  grep -h "Verdict:" $$folder/eqcheck.out | sed 's/.*\] //' > $$folder/verdict.txt; \
	  echo "$(2): $$(cat $$folder/time.txt)"; cat $$folder/verdict.txt
endef

.PHONY: equivalence equivalence-fault

# the netlist of the last layout, written by openroad from its DEF
EQ_PLATFORM = $(FLOW_HOME)/platforms/asap7

define eq_netlist
	mkdir -p $(@D)
	printf '%s\n' "read_lef $(EQ_PLATFORM)/lef/asap7_tech_1x_201209.lef" \
	  $(foreach vt,R L SL,"read_lef $(EQ_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef") \
	  "read_lef $(EQ_PLATFORM)/lef/fakeram_256x64.lef" "read_lef $(EQ_PLATFORM)/lef/fakeram_256x128.lef" \
	  "read_def $(abspath $<)" "write_verilog $(abspath $@)" > $(@D)/netlist.tcl
	openroad -exit -no_init -threads $(EQ_THREADS) $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }
endef

$(EQ_BUILD)/tnr.v: $(EQ_DEF)
	$(eq_netlist)

# only exit 0 is a proof; 1 is a difference and 2 no answer
equivalence: $(EQ_NETLIST) $(TNR_NETLIST)
	$(call eq_prove,$(EQ_NETLIST),$(EQ_BUILD)/pass)
	@test "$$(cat $(EQ_BUILD)/pass/exit.txt)" = 0 || { tail -20 $(EQ_BUILD)/pass/eqcheck.out; exit 1; }

# the first AND, OR, NAND, NOR, XOR or XNOR gate that reads the input FIFO's count
# takes the other function of its pair, or else the first inverter that reads it
# becomes a buffer; the copy must be found different, with a trace to a port
EQ_FAULT_REGISTER = u_pix_in.u_fifo.tail_count[1]
EQ_FAULT = FAULT_REGISTER='$(EQ_FAULT_REGISTER)' perl -0777 -pe '$$r = quotemeta $$ENV{FAULT_REGISTER}; \
	%swap = (AND => "OR", OR => "AND", NAND => "NOR", NOR => "NAND", XOR => "XNOR", XNOR => "XOR"); \
	($$net) = /\\$$r\S*\s*\([^;]*?\.QN\(([^)]+)\)/s or die "no register $$ENV{FAULT_REGISTER}\n"; \
	s/\b(N?AND|N?OR|XN?OR)([2-5]x\d+_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\(\Q$$net\E\))/$$swap{$$1}$$2$$3/s \
	  or s/\bINVx\d+(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\(\Q$$net\E\))/BUFx2$$1$$2/s \
	  or die "no gate of a swappable kind reads it\n"'

equivalence-fault: $(EQ_NETLIST) $(TNR_NETLIST)
	mkdir -p $(EQ_BUILD)
	$(EQ_FAULT) $(EQ_NETLIST) > $(EQ_BUILD)/fault.v
	diff $(EQ_NETLIST) $(EQ_BUILD)/fault.v | tee $(EQ_BUILD)/fault.diff || true
	$(call eq_prove,$(EQ_BUILD)/fault.v,$(EQ_BUILD)/fault)
	@test "$$(cat $(EQ_BUILD)/fault/exit.txt)" = 1 || { echo "the changed netlist was not found different"; exit 1; }
	@grep -q "Found difference for" $(EQ_BUILD)/fault/eqcheck.out || { echo "no difference at a port reported"; exit 1; }
	@echo "changed netlist: failed as expected"

# the proof and its fault case close the flow in CI
flow-ci: equivalence equivalence-fault

# each ECO's final netlist against its patched sources, with the hints of its own
# synthesis; under an ECO's sign-off configuration, equivalence itself is that proof
.PHONY: equivalence-eco1 equivalence-rev

ifndef SIGNOFF_CONFIG
$(ECO1)/equivalence/tnr.v: $(ECO1)/final/tnr.def
	$(eq_netlist)

$(ECO_REV)/equivalence/tnr.v: $(ECO_REV)/final/tnr.def
	$(eq_netlist)
endif

equivalence-eco1: $(ECO1)/equivalence/tnr.v $(ECO1)/synth/tnr.v
	$(call eq_prove,$<,$(ECO1)/equivalence/pass,$(ECO1_RTL),$(ECO1)/synth/hints)
	@test "$$(cat $(ECO1)/equivalence/pass/exit.txt)" = 0 || { tail -20 $(ECO1)/equivalence/pass/eqcheck.out; exit 1; }

equivalence-rev: $(ECO_REV)/equivalence/tnr.v $(ECO_REV)/synth/tnr.v
	$(call eq_prove,$<,$(ECO_REV)/equivalence/pass,$(ECO_REV_RTL),$(ECO_REV)/synth/hints)
	@test "$$(cat $(ECO_REV)/equivalence/pass/exit.txt)" = 0 || { tail -20 $(ECO_REV)/equivalence/pass/eqcheck.out; exit 1; }
