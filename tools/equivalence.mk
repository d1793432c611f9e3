# included after flow/flow.mk, whose build folders, sources and recipes it uses
EQUIVALENCE_TOOL ?= eqcheck
EQUIVALENCE = $(FLOW_BUILD)/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE)/inputs
EQUIVALENCE_DB ?= $(PLACE)/$(FLOW_DESIGN).odb
EQUIVALENCE_BUDGET ?= 300

# eqcheck refuses paths through a symbolic link, and build/ may be one
EQUIVALENCE_CELL_LIB = $(shell echo 'source flow/settings.tcl; puts $$slow_lib' | tclsh)
EQUIVALENCE_LIBS = $(realpath $(EQUIVALENCE_CELL_LIB) $(filter %.lib,$(KIT_FILES)))
EQUIVALENCE_HINTS = $(realpath $(SYNTH)/stages)
EQUIVALENCE_CLOCKS = $(shell python3 -c 'import json, sys; \
  print(", ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = $(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(foreach item,$(1),'$(item)'))

# $(call equivalence_reference,FILE,OPTIONS)
equivalence_reference = $(SYNTH_TOOL) ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
  $(addprefix -I ,$(call design_field,inc)) $(addprefix -D ,$(call design_field,defines)) $(2) \
  --findings $(EQUIVALENCE_INPUTS)/$(basename $(1)).findings -o $(EQUIVALENCE_INPUTS)/$(1) $(FLOW_SOURCES)

# $(call equivalence_job,REFERENCE,NETLIST,NAME)
define equivalence_job
input_paths:
  - ['inputs/$(1)', 'inputs/$(1).boxes']
  - ['inputs/$(2)', 'inputs/$(1).boxes']
verilog_design1_top: '$(FLOW_TOP)'
verilog_design2_top: '$(FLOW_TOP)'
liberty_files: [$(call equivalence_list,$(EQUIVALENCE_LIBS))]
hints: ['$(EQUIVALENCE_HINTS)']
clock: [$(EQUIVALENCE_CLOCKS)]
golden_x: free
no_guess: true

# the reference from gatesyn ref is made of word-level cells
coarse_cells: true

# Registers are free, because synthesis removes register bits that are constant or never
# read, and these have no partner. Every power-up state of the netlist must still act as
# some power-up state of the RTL.
mode: replace

# The rule against pulses cannot hold with several clock inputs, so glitches on clocks and
# resets and the clock domain crossings are not checked here.
control_rule: off

threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_BUDGET)
budget_rss_gb: 8
report_json: $(3).json
trace_vcd: $(3).vcd
endef

define equivalence_both_modes
$(call equivalence_job,reference_without_scan_out.v,netlist_without_scan_out.v,both_modes)

# Shifting is not compared. With scan_en low every scan flop takes its D input, so scan_in,
# the SCD pins and the lockup latches reach no compared point. check-scan shifts the chains.
constants: {scan_en: 0}
endef

define equivalence_functional
$(call equivalence_job,reference.v,netlist.v,functional)

# Operation only, with test_mode and scan_en low. The netlist gates scan_out with test_mode,
# and this job shows that scan_out stays low there as in the RTL.
constants: {scan_en: 0, test_mode: 0}
endef

# $(call equivalence_run,NAME): only exit 0 with a report of equivalence passes
define equivalence_run
	@echo "equivalence $(1): running, log in $(EQUIVALENCE)/$(1).log"
	@cd -P $(EQUIVALENCE) && start=$$(date +%s); \
	timeout $$(($(EQUIVALENCE_BUDGET) + 60)) $(EQUIVALENCE_TOOL) --config $(1).yaml > $(1).log 2>&1; status=$$?; \
	sed -n 's/^.*\] Verdict: /equivalence $(1): /p' $(1).log; \
	if [ $$status -eq 124 ]; then echo "equivalence $(1): timed out"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "EQUIVALENT")' \
	  $(1).json 2>/dev/null; then \
	  tail -n 20 $(1).log; echo "equivalence $(1): failed with exit $$status, see $(EQUIVALENCE)/$(1).log"; exit 1; \
	fi; \
	echo "equivalence $(1): pass in $$(($$(date +%s) - start)) s"
endef

.PHONY: equivalence

$(EQUIVALENCE_INPUTS):
	@mkdir -p $@

# scan_out carries the chains in test mode, where the RTL ties it low, so the job with
# test_mode free compares a reference and a copy of the netlist without it
equivalence: $(EQUIVALENCE_DB) $(SYNTH)/$(FLOW_DESIGN).v $(KIT_FILES) | $(EQUIVALENCE_INPUTS)
	$(if $(wildcard $(SYNTH)/stages/hints.lec),,$(error $(SYNTH)/stages is missing: synthesis must write its stages))
	$(if $(word 3,$(EQUIVALENCE_LIBS)),,$(error cell or SRAM libraries not found: $(EQUIVALENCE_LIBS)))
	@rm -f $(EQUIVALENCE_INPUTS)/* $(EQUIVALENCE)/*.json $(EQUIVALENCE)/*.vcd
	$(call flow_run,netlist,$(EQUIVALENCE)/netlist.log,BUILD_DIR=$(FLOW_BUILD) NETLIST_DB=$(EQUIVALENCE_DB) \
	  NETLIST_FILE=$(EQUIVALENCE_INPUTS)/netlist.v NETLIST_CUT_FILE=$(EQUIVALENCE_INPUTS)/netlist_without_scan_out.v \
	  NETLIST_CUT_PORTS=scan_out $(call layout_recipe,flow/netlist.tcl))
	$(call flow_run,reference,$(EQUIVALENCE)/reference.log,$(call equivalence_reference,reference.v))
	$(call flow_run,reference,$(EQUIVALENCE)/reference_without_scan_out.log, \
	  $(call equivalence_reference,reference_without_scan_out.v,--remove-port scan_out))
	$(file >$(EQUIVALENCE)/both_modes.yaml,$(equivalence_both_modes))
	$(file >$(EQUIVALENCE)/functional.yaml,$(equivalence_functional))
	$(call equivalence_run,both_modes)
	$(call equivalence_run,functional)
