# release 1.3: spare cells added to release 1.2's final layout, included after eco/eco.mk
SPARE_DIR := eco/spare_cells
SPARE_BUILD := build/eco/spare_cells
SPARE_FINAL = $(SPARE_BUILD)/final
SPARE_START = $(ECO_FINAL)
SPARE_PLAN := $(SPARE_DIR)/spares.tsv
SPARE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(ECO_KIT_FILES))

.PHONY: spare-start spare-plan spare-layout spare-handoff spare-handoff-read spare-own-checks spare-check \
  spare-signoff-run spare-pictures spare-lef

# The start is release 1.2's final layout, rebuilt by make. Its DEF must be the one that the
# release was signed off on, or the spares would land on another layout.
spare-start: eco-layout
	@sha256sum --check --strict $(SPARE_DIR)/start.sha256 || \
	  { echo "spares: the rebuilt release 1.2 layout differs from the signed-off one"; exit 1; }

# the committed plan, written again from the start and compared
spare-plan: spare-start
	@mkdir -p $(SPARE_BUILD)/plan
	$(call flow_run,spare plan,$(SPARE_BUILD)/plan/plan.log,python3 $(SPARE_DIR)/plan.py $(ECO_FINAL)/$(FLOW_DESIGN).def \
	  flow/settings.tcl $(SPARE_BUILD)/plan/spares.tsv $(SPARE_BUILD)/plan/report.txt $(SPARE_LEFS))
	@diff -u $(SPARE_PLAN) $(SPARE_BUILD)/plan/spares.tsv > $(SPARE_BUILD)/plan/spares.diff && \
	  echo "spares: the plan equals the committed one" || \
	  { echo "spares: the plan differs from $(SPARE_PLAN), see $(SPARE_BUILD)/plan/spares.diff"; exit 1; }

# spares, ties, legalization, routes and fill on the routed database
SPARE_KIT_FILES = $(patsubst $(KIT)/%,$(SPARE_BUILD)/kit/%,$(KIT_FILES))

$(SPARE_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(SPARE_BUILD)/kit
	$(call flow_run,spare kit,$(SPARE_BUILD)/kit/kit.log,BUILD_DIR=$(SPARE_BUILD) tclsh flow/kit.tcl)

$(SPARE_FINAL)/inputs.sha256: spare-start $(SPARE_KIT_FILES) flow-inputs
	$(call flow_inputs,$(SPARE_START)/$(FLOW_DESIGN).odb $(SPARE_PLAN) $(SPARE_KIT_FILES) $(FLOW_SDC) constraints/$(FLOW_DESIGN)_shift.sdc \
	  flow/settings.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl $(SPARE_DIR)/layout.tcl,$(call layout_recipe,$(SPARE_DIR)/layout.tcl),$(layout_extract_version))

$(SPARE_FINAL)/$(FLOW_DESIGN).odb $(SPARE_FINAL)/$(FLOW_DESIGN).def $(SPARE_FINAL)/$(FLOW_DESIGN).v $(SPARE_FINAL)/$(FLOW_DESIGN).lef &: $(SPARE_FINAL)/inputs.sha256
	$(call flow_run,spare layout,$(SPARE_FINAL)/layout.log,$(layout_environment) BUILD_DIR=$(SPARE_BUILD) \
	  SPARE_START_DB=$(SPARE_START)/$(FLOW_DESIGN).odb SPARE_PLAN=$(SPARE_PLAN) $(call layout_recipe,$(SPARE_DIR)/layout.tcl))

$(SPARE_FINAL)/gds.sha256: $(SPARE_FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(SPARE_FINAL)/$(FLOW_DESIGN).def $(SPARE_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(SPARE_FINAL)/$(FLOW_DESIGN).gds: $(SPARE_FINAL)/gds.sha256
	$(call flow_run,spare gds,$(SPARE_FINAL)/gds.log,BUILD_DIR=$(SPARE_BUILD) $(call gds_recipe,flow/gds.py))

spare-layout: $(SPARE_FINAL)/$(FLOW_DESIGN).gds

# later steps reuse the frozen flow's rules on the spares' folder, with its final files given as made
SPARE_MADE = $(foreach type,odb def v lef gds,-o $(SPARE_FINAL)/$(FLOW_DESIGN).$(type))
SPARE_SIGNOFF_CONFIG := signoff/iqi_spares.toml
SPARE_SIGNOFF_NAME := iqi-spares
spare_make = $(MAKE) FLOW_BUILD=$(SPARE_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) $(SPARE_MADE)

# the spare check writes the spare list into the hand-off beside the views
spare-check: spare-layout
	$(spare_make) check-spares CHECK_DEF=$(SPARE_FINAL)/$(FLOW_DESIGN).def SPARE_LIST=$(SPARE_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

spare-handoff: spare-check
	$(spare_make) handoff

spare-handoff-read: spare-handoff
	$(spare_make) handoff-read READ_PARASITICS=build/signoff/$(SPARE_SIGNOFF_NAME)/parasitics

# the floorplan check sizes the core from release 1.2's synthesized netlist, which the spares' folder lacks
spare-own-checks: spare-layout
	$(spare_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x check-spares \
	  CHECK_DB=$(SPARE_FINAL)/$(FLOW_DESIGN).odb CHECK_DEF=$(SPARE_FINAL)/$(FLOW_DESIGN).def \
	  CHECK_SPEF=build/signoff/$(SPARE_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(SPARE_FINAL)/$(FLOW_DESIGN).v \
	  CHECK_NETLIST=$(ECO_SYNTH) SPARE_LIST=$(SPARE_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

spare-signoff-run: spare-layout
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the whole layout with the spares highlighted, and a close-up of one cluster
SPARE_CLOSEUP_CLUSTER ?= c00

spare-pictures: spare-layout
	$(call flow_run,spare pictures,$(SPARE_BUILD)/pictures.log,BUILD_DIR=$(SPARE_BUILD) PICTURE_DEF=$(SPARE_FINAL)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(SPARE_BUILD)/spares.png PICTURE_CLOSEUP=$(SPARE_BUILD)/closeup.png PICTURE_CLUSTER=$(SPARE_CLOSEUP_CLUSTER) \
	  $(call picture_recipe,$(SPARE_DIR)/pictures.tcl))

# the chip keeps the released abstract
spare-lef: spare-layout
	@diff -u $(SPARE_START)/$(FLOW_DESIGN).lef $(SPARE_FINAL)/$(FLOW_DESIGN).lef > $(SPARE_BUILD)/lef.diff && \
	  echo "spares: the abstract equals release 1.2's" || \
	  { echo "spares: the abstract differs from release 1.2's, see $(SPARE_BUILD)/lef.diff"; exit 1; }
