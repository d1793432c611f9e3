# included after flow/flow.mk, whose build folders, sources and layout recipe it uses
include tools/checks.mk

CHECKS = $(FLOW_BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECK_SEED ?= 1

# placed design by default; the routed one and its parasitics (CHECK_SPEF, with CORNER
# in place of the corner name) are given on the command line
CHECK_DB ?= $(PLACE)/$(FLOW_DESIGN).odb
CHECK_DEF ?= $(PLACE)/$(FLOW_DESIGN).def
CHECK_SPEF ?=
RESET_X_NETLIST ?= $(SYNTH)/$(FLOW_DESIGN).v

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(wildcard tb/models/*.v)

check_environment = env BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS)

# $(call check_run,NAME,LOG,COMMAND): prints the check's table and fails on a miss, a crash,
# a time-out or a log without the check's verdict
define check_run
	@mkdir -p $(dir $(2))
	@echo "$(1): running, log in $(2)"
	@timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; tclsh scripts/check_log.tcl $(2) $$? '$(1)'
endef

.PHONY: check-floorplan check-gray check-scan check-reset-x check-spares check-masks

# PIN_TABLE, if given, names the table of pin shapes (scripts/pin_table.py) that the layout must keep
check-floorplan:
	$(call check_run,floorplan check,$(CHECKS)/floorplan.log, \
	  $(check_environment) CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECKS) $(call layout_recipe,scripts/check_floorplan.tcl))

check-gray:
	$(call check_run,gray buses,$(CHECKS)/gray_buses.log, \
	  $(check_environment) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) $(call layout_recipe,scripts/gray_buses.tcl))

# netlist and chain lengths from the layout, then a shift through every chain
check-scan:
	$(call check_run,scan netlist,$(CHECKS)/scan/netlist.log, \
	  $(check_environment) CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECKS)/scan $(call layout_recipe,scripts/scan_netlist.tcl))
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/scan/$(FLOW_DESIGN).v $(CHECKS)/scan/scan_chain_lengths.sv \
	  tb/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	$(call check_run,scan shift,$(CHECKS)/scan/simulation.log, \
	  $(call simulation_recipe,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECK_SEED)))

# the RTL, then a gate-level netlist, the synthesized one unless RESET_X_NETLIST names another
check-reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(FLOW_SOURCES) tb/reset_x_tb.sv > $(CHECKS)/reset_x/rtl.f
	$(call check_run,four-state reset,$(CHECKS)/reset_x/rtl.log, \
	  $(call simulation_recipe,$(CHECKS)/reset_x/rtl.f,reset_x_tb,$(CHECK_SEED)))
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_NETLIST) tb/reset_x_tb.sv > $(CHECKS)/reset_x/netlist.f
	$(call check_run,four-state reset,$(CHECKS)/reset_x/netlist.log, \
	  $(call simulation_recipe,$(CHECKS)/reset_x/netlist.f,reset_x_tb,$(CHECK_SEED)))

# the spares of a final layout; reads the DEF as given and never asks make to rebuild it
SPARE_LIST ?= $(CHECKS)/spare_list.tsv
SPARE_MACRO_LEFS ?= $(wildcard $(KIT)/*.lef)

# SPARE_USED names the change's list of connected spare pins, if a change uses spares
SPARE_USED ?=
# SPARE_CHECK_OPTIONS, the layout's own rules for the check, such as a cluster in a stage's column
SPARE_CHECK_OPTIONS ?=

check-spares:
	$(call check_run,spares,$(CHECKS)/spares.log,python3 scripts/check_spares.py $(CHECK_DEF) --list $(SPARE_LIST) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) $(addprefix --macro-lef=,$(SPARE_MACRO_LEFS)) $(SPARE_CHECK_OPTIONS))

# the mask layers that differ between two GDS files of the block; both files must be named
MASK_BEFORE ?=
MASK_AFTER ?=
MASK_LIST ?= $(CHECKS)/mask_list.tsv

check-masks:
	$(if $(and $(MASK_BEFORE),$(MASK_AFTER)),,$(error MASK_BEFORE and MASK_AFTER must name the two GDS files))
	$(call check_run,masks,$(CHECKS)/masks.log,$(or $(PYTHON_EXE),python3) scripts/check_masks.py \
	  $(MASK_BEFORE) $(MASK_AFTER) --top $(FLOW_DESIGN) --list $(MASK_LIST) --threads $(THREADS))

# the power of a sign-off run by unit and by group, from the run's own files; reads the run as it is
POWER_RUN ?= build/signoff/iqi-1.4
POWER_TABLE ?= build/power_table/$(notdir $(POWER_RUN))/power_table.txt

.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(POWER_RUN) $(POWER_TABLE)
