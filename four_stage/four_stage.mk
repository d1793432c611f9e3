# release 3.0: the four-stage derivative of release 1.4, a new layout in an outline of its own,
# included after grade_92m/grade.mk
FOUR_DIR := four_stage
FOUR_BUILD ?= build/four_stage
FOUR_SOURCE := $(FOUR_BUILD)/source
FOUR_DESIGN_JSON := $(FOUR_BUILD)/design.json
FOUR_PATCHES = $(sort $(wildcard $(FOUR_DIR)/*.patch))
FOUR_SETTINGS := $(FOUR_DIR)/settings.tcl
FOUR_SIGNOFF_CONFIG := signoff/iqi_4stage.toml
FOUR_SIGNOFF_NAME := iqi-4stage

.PHONY: four-source four-synth four-floorplan four-place four-cts four-route four-final

four-source: $(FOUR_DESIGN_JSON)

# release 1.4's mended copy with the derivative's patches on top, and its design description
$(FOUR_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(MEND_PATCHES) $(FOUR_PATCHES) \
	  $(FOUR_DIR)/design.py,patch -p1,patch --version | head -1)

$(FOUR_DESIGN_JSON): $(FOUR_BUILD)/source.sha256 $(MEND_DESIGN_JSON)
	rm -rf $(FOUR_SOURCE)
	mkdir -p $(FOUR_SOURCE)
	cp -r $(MEND_SOURCE)/rtl $(MEND_SOURCE)/tb $(FOUR_SOURCE)/
	for file in $(FOUR_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FOUR_SOURCE) < $$file || exit 1; done
	python3 $(FOUR_DIR)/design.py $(MEND_DESIGN_JSON) $(MEND_SOURCE) $(FOUR_SOURCE) $(FOUR_SETTINGS) $@

# the flow's stages in the derivative's folder, with its settings and release 1.4's constraints
four_make = $(MAKE) FLOW_BUILD=$(FOUR_BUILD) DESIGN_JSON=$(FOUR_DESIGN_JSON) FLOW_SETTINGS=$(FOUR_SETTINGS)

four-synth: four-source
	$(four_make) synth

four-floorplan: four-source
	$(four_make) floorplan

four-place: four-source
	$(four_make) place

four-cts: four-source
	$(four_make) cts

four-route: four-source
	$(four_make) route

four-final: four-source
	$(four_make) final

# CI: the derivative's function checks on its copy
.PHONY: ci-four-function

ci-four-function: four-source
	$(SIGNOFF) run $(FOUR_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/four_function
	$(SIGNOFF) validate $(FOUR_SIGNOFF_CONFIG)

# Spares by release 1.3's method on the derivative's final layout, with one cluster more in the
# logic channel of stage 3's column.
FOUR_SPARES = $(FOUR_BUILD)/spares
FOUR_SPARE_LAYOUT = $(FOUR_SPARES)/final
FOUR_PLAN = $(FOUR_SPARES)/plan/spares.tsv
FOUR_KIT_FILES = $(patsubst $(KIT)/%,$(FOUR_SPARES)/kit/%,$(KIT_FILES))
FOUR_FINAL = $(FOUR_BUILD)/final
FOUR_SPARE_OPTIONS = --stage-column 3
four_environment = BUILD_DIR=$(FOUR_SPARES) THREADS=$(THREADS) FLOW_SETTINGS=$(FOUR_SETTINGS) \
  SDC_FILE=constraints/iqi_func.sdc SHIFT_SDC_FILE=constraints/iqi_shift.sdc TEST_INPUTS_FREE=1 \
  EXTRACT_COMMAND='$(extract_command)'

.PHONY: four-spare-plan four-layout

$(FOUR_SPARES)/plan/inputs.sha256: four-final flow-inputs
	$(call flow_inputs,$(FOUR_FINAL)/$(FLOW_DESIGN).def flow/settings.tcl $(SPARE_DIR)/plan.py $(SPARE_LEFS),python3 $(SPARE_DIR)/plan.py $(FOUR_SPARE_OPTIONS),python3 --version)

$(FOUR_PLAN): $(FOUR_SPARES)/plan/inputs.sha256
	$(call flow_run,four-stage spare plan,$(FOUR_SPARES)/plan/plan.log,python3 $(SPARE_DIR)/plan.py $(FOUR_FINAL)/$(FLOW_DESIGN).def \
	  flow/settings.tcl $(FOUR_PLAN) $(FOUR_SPARES)/plan/report.txt $(SPARE_LEFS) $(FOUR_SPARE_OPTIONS))

four-spare-plan: $(FOUR_PLAN)

$(FOUR_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(FOUR_SPARES)/kit
	$(call flow_run,four-stage kit,$(FOUR_SPARES)/kit/kit.log,BUILD_DIR=$(FOUR_SPARES) tclsh flow/kit.tcl)

$(FOUR_SPARE_LAYOUT)/inputs.sha256: $(FOUR_PLAN) $(FOUR_KIT_FILES) flow-inputs
	$(call flow_inputs,$(FOUR_FINAL)/$(FLOW_DESIGN).odb $(FOUR_PLAN) $(FOUR_KIT_FILES) constraints/iqi_func.sdc \
	  constraints/iqi_shift.sdc flow/settings.tcl $(FOUR_SETTINGS) flow/timing.tcl flow/parasitics.tcl flow/extract.tcl \
	  $(SPARE_DIR)/layout.tcl,$(call layout_recipe,$(SPARE_DIR)/layout.tcl),$(layout_extract_version))

$(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).odb $(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).v $(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).lef &: $(FOUR_SPARE_LAYOUT)/inputs.sha256
	$(call flow_run,four-stage spare layout,$(FOUR_SPARE_LAYOUT)/layout.log,$(four_environment) \
	  SPARE_START_DB=$(FOUR_FINAL)/$(FLOW_DESIGN).odb SPARE_PLAN=$(FOUR_PLAN) $(call layout_recipe,$(SPARE_DIR)/layout.tcl))

# Macro input pins that OpenROAD's antenna check names get a buffer beside them, and the check
# is run again on the result, which must name none.
FOUR_ANTENNA = $(FOUR_BUILD)/antenna
FOUR_LAYOUT = $(FOUR_ANTENNA)/final
FOUR_ANTENNA_KIT_FILES = $(patsubst $(KIT)/%,$(FOUR_ANTENNA)/kit/%,$(KIT_FILES))
four_antenna_pins = BUILD_DIR=$(FOUR_ANTENNA) FLOW_SETTINGS=$(FOUR_SETTINGS) ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2).rpt \
  ANTENNA_PINS=$(2).tsv $(call check_recipe,flow/antenna_pins.tcl)

$(FOUR_ANTENNA_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(FOUR_ANTENNA)/kit
	$(call flow_run,four-stage antenna kit,$(FOUR_ANTENNA)/kit/kit.log,BUILD_DIR=$(FOUR_ANTENNA) tclsh flow/kit.tcl)

$(FOUR_ANTENNA)/inputs.sha256: $(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(FOUR_ANTENNA_KIT_FILES) flow-inputs
	$(call flow_inputs,$(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).odb $(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(FOUR_ANTENNA_KIT_FILES) \
	  constraints/iqi_func.sdc constraints/iqi_shift.sdc flow/settings.tcl $(FOUR_SETTINGS) flow/timing.tcl flow/antenna_pins.tcl \
	  flow/antenna_eco.tcl,$(call layout_recipe,flow/antenna_eco.tcl) $(call check_recipe,flow/antenna_pins.tcl),$(layout_version))

$(FOUR_ANTENNA)/pins.tsv: $(FOUR_ANTENNA)/inputs.sha256
	$(call flow_run,four-stage antenna pins,$(FOUR_ANTENNA)/pins.log,$(call four_antenna_pins,$(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).def,$(FOUR_ANTENNA)/pins))

$(FOUR_LAYOUT)/$(FLOW_DESIGN).odb $(FOUR_LAYOUT)/$(FLOW_DESIGN).def $(FOUR_LAYOUT)/$(FLOW_DESIGN).v $(FOUR_LAYOUT)/$(FLOW_DESIGN).lef &: $(FOUR_ANTENNA)/pins.tsv
	$(call flow_run,four-stage antenna eco,$(FOUR_ANTENNA)/eco.log,$(four_environment) BUILD_DIR=$(FOUR_ANTENNA) \
	  ANTENNA_START_DB=$(FOUR_SPARE_LAYOUT)/$(FLOW_DESIGN).odb ANTENNA_PINS=$(FOUR_ANTENNA)/pins.tsv $(call layout_recipe,flow/antenna_eco.tcl))
	$(call flow_run,four-stage antenna check,$(FOUR_ANTENNA)/after.log,$(call four_antenna_pins,$(FOUR_LAYOUT)/$(FLOW_DESIGN).def,$(FOUR_ANTENNA)/after))
	@if [ -s $(FOUR_ANTENNA)/after.tsv ]; then echo "four-stage antenna check: pins still named, see $(FOUR_ANTENNA)/after.tsv"; \
	  rm -f $(FOUR_LAYOUT)/$(FLOW_DESIGN).def; exit 1; fi

$(FOUR_LAYOUT)/gds.sha256: $(FOUR_LAYOUT)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(FOUR_LAYOUT)/$(FLOW_DESIGN).def $(FOUR_ANTENNA_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(FOUR_LAYOUT)/$(FLOW_DESIGN).gds: $(FOUR_LAYOUT)/gds.sha256
	$(call flow_run,four-stage gds,$(FOUR_LAYOUT)/gds.log,BUILD_DIR=$(FOUR_ANTENNA) $(call gds_recipe,flow/gds.py))

four-layout: $(FOUR_LAYOUT)/$(FLOW_DESIGN).gds

# later steps reuse the flow's rules on the spares' folder, with its final files given as made
FOUR_MADE = $(foreach type,odb def v lef gds,-o $(FOUR_LAYOUT)/$(FLOW_DESIGN).$(type))
four_layout_make = $(MAKE) FLOW_BUILD=$(FOUR_ANTENNA) DESIGN_JSON=$(FOUR_DESIGN_JSON) FLOW_SETTINGS=$(FOUR_SETTINGS) \
  HANDOFF_SDC_RESOLVED=1 $(FOUR_MADE)
FOUR_SYNTH = $(FOUR_BUILD)/synth/$(FLOW_DESIGN).v
FOUR_CHECKS = CHECK_DB=$(FOUR_LAYOUT)/$(FLOW_DESIGN).odb CHECK_DEF=$(FOUR_LAYOUT)/$(FLOW_DESIGN).def \
  CHECK_SPEF=build/signoff/$(FOUR_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(FOUR_LAYOUT)/$(FLOW_DESIGN).v \
  CHECK_NETLIST=$(FOUR_SYNTH) GRAY_LIMITS=signoff/iqi_4stage.limits.toml \
  SPARE_LIST=$(FOUR_ANTENNA)/handoff/$(FLOW_DESIGN)_spares.tsv SPARE_CHECK_OPTIONS='$(FOUR_SPARE_OPTIONS)'

.PHONY: four-check four-handoff four-handoff-read four-own-checks four-signoff-run four-picture four-nets

# the spare list goes into the hand-off beside the views
four-check: four-layout
	$(four_layout_make) check-spares CHECK_DEF=$(FOUR_LAYOUT)/$(FLOW_DESIGN).def SPARE_LIST=$(FOUR_ANTENNA)/handoff/$(FLOW_DESIGN)_spares.tsv \
	  SPARE_CHECK_OPTIONS='$(FOUR_SPARE_OPTIONS)'

four-handoff: four-check
	$(four_layout_make) handoff

four-handoff-read: four-handoff
	$(four_layout_make) handoff-read READ_PARASITICS=build/signoff/$(FOUR_SIGNOFF_NAME)/parasitics

# every own check on the derivative's layout, the floorplan check with the netlist that sized it
four-own-checks: four-layout
	$(four_layout_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x check-spares $(FOUR_CHECKS)

four-signoff-run: four-layout four-synth
	$(SIGNOFF) run $(FOUR_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

four-picture: four-layout
	$(call flow_run,four-stage picture,$(FOUR_BUILD)/picture.log,BUILD_DIR=$(FOUR_ANTENNA) PICTURE_DEF=$(FOUR_LAYOUT)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(FOUR_BUILD)/layout.png $(call picture_recipe,flow/picture.tcl))

# the floorplan trials' longest nets (NET_STAGE names the stage's folder)
NET_STAGE ?= cts
four-nets: four-source
	$(call flow_run,four-stage nets,$(FOUR_BUILD)/nets.log,NET_DB=$(FOUR_BUILD)/$(NET_STAGE)/$(FLOW_DESIGN).odb \
	  $(call layout_recipe,$(FOUR_DIR)/net_lengths.tcl))

# CI: the derivative's flow through placement with its floorplan check and the early sign-off run
.PHONY: ci-four ci-four-flow

ci-four: ci-four-function ci-four-flow

ci-four-flow: four-place
	$(four_make) check-floorplan CHECK_NETLIST=$(FOUR_SYNTH)
	$(SIGNOFF) run $(FOUR_SIGNOFF_CONFIG) -j 4 --early $(FOUR_BUILD)/place/$(FLOW_DESIGN).def --out $(CI_OUT)/four_early

# The frozen start is release 1.4's final layout, rebuilt by make to its signed-off digest.
.PHONY: signoff-4stage

# Release 3.0 from a clean build: releases 1.1 to 1.4 rebuilt to their digests, the derivative's
# synthesis, flow, spares and hand-off, the sign-off command, the view reading, the own checks on
# its layout and the property check on the mended copy. Each runs even when an earlier one fails,
# and make fails if any did.
signoff-4stage:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD) $(SPARE_BUILD) $(REVISION_BUILD) $(MEND_BUILD) $(FOUR_BUILD)
	$(MAKE) spare-plan
	$(MAKE) grade-start
	$(MAKE) four-layout four-synth four-picture
	status=0; \
	$(MAKE) four-handoff || status=1; \
	$(MAKE) four-signoff-run || status=1; \
	$(MAKE) four-handoff-read || status=1; \
	$(MAKE) four-own-checks || status=1; \
	$(MAKE) proof-mend || status=1; \
	exit $$status
