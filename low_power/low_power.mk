# release 4.0: the low-power revision of release 1.4, a new layout in release 1.4's outline and pins,
# included after four_stage/four_stage.mk
include low_power/compare.mk

LOW_DIR := low_power
LOW_BUILD ?= build/low_power
LOW_SOURCE := $(LOW_BUILD)/source
LOW_DESIGN_JSON := $(LOW_BUILD)/design.json
LOW_PATCHES = $(sort $(wildcard $(LOW_DIR)/*.patch))
LOW_SETTINGS := $(LOW_DIR)/settings.tcl
LOW_SIGNOFF_CONFIG := signoff/iqi_lowpower.toml
LOW_SIGNOFF_NAME := iqi-lowpower

.PHONY: low-source low-synth low-floorplan low-place low-cts low-route low-final

low-source: $(LOW_DESIGN_JSON)

# release 1.4's patched copy with the revision's patch on top; its description changes only paths
# and settings, as the derivative's does, so the derivative's script writes it
$(LOW_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(LOW_PATCHES) \
	  $(FOUR_DIR)/design.py,patch -p1,patch --version | head -1)

$(LOW_DESIGN_JSON): $(LOW_BUILD)/source.sha256 $(REVISION_DESIGN_JSON)
	rm -rf $(LOW_SOURCE)
	mkdir -p $(LOW_SOURCE)
	cp -r $(REVISION_SOURCE)/rtl $(REVISION_SOURCE)/tb $(LOW_SOURCE)/
	for file in $(LOW_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LOW_SOURCE) < $$file || exit 1; done
	python3 $(FOUR_DIR)/design.py $(REVISION_DESIGN_JSON) $(REVISION_SOURCE) $(LOW_SOURCE) $(LOW_SETTINGS) $@

# the flow's stages in the revision's folder, with its settings and release 1.4's constraints
low_make = $(MAKE) FLOW_BUILD=$(LOW_BUILD) DESIGN_JSON=$(LOW_DESIGN_JSON) FLOW_SETTINGS=$(LOW_SETTINGS)

low-synth: low-source
	$(low_make) synth

low-floorplan: low-source
	$(low_make) floorplan

low-place: low-source
	$(low_make) place

low-cts: low-source
	$(low_make) cts

low-route: low-source
	$(low_make) route

low-final: low-source
	$(low_make) final

# CI: the revision's function checks on its copy and the property check on its sources
.PHONY: ci-low ci-low-function ci-low-flow

ci-low: ci-low-function ci-low-flow low-proof

ci-low-function: low-mend-source
	$(SIGNOFF) run $(LOW_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/low_function
	$(SIGNOFF) validate $(LOW_SIGNOFF_CONFIG)

# CI: the revision's flow through placement with its floorplan check against release 1.4's pin
# table and the early sign-off run
ci-low-flow: low-place
	$(low_make) check-floorplan PIN_TABLE=$(GRADE_PINS) CHECK_NETLIST=$(LOW_BUILD)/synth/$(FLOW_DESIGN).v
	$(SIGNOFF) run $(LOW_SIGNOFF_CONFIG) -j 4 --early $(LOW_BUILD)/place/$(FLOW_DESIGN).def --out $(CI_OUT)/low_early

# Spares by release 1.3's method on the revision's final layout.
LOW_SPARES = $(LOW_BUILD)/spares
LOW_SPARE_LAYOUT = $(LOW_SPARES)/final
LOW_PLAN = $(LOW_SPARES)/plan/spares.tsv
LOW_KIT_FILES = $(patsubst $(KIT)/%,$(LOW_SPARES)/kit/%,$(KIT_FILES))
LOW_FINAL = $(LOW_BUILD)/final
low_environment = BUILD_DIR=$(LOW_SPARES) THREADS=$(THREADS) FLOW_SETTINGS=$(LOW_SETTINGS) \
  SDC_FILE=constraints/iqi_func.sdc SHIFT_SDC_FILE=constraints/iqi_shift.sdc TEST_INPUTS_FREE=1 \
  EXTRACT_COMMAND='$(extract_command)'

.PHONY: low-spare-plan low-layout

$(LOW_SPARES)/plan/inputs.sha256: low-final flow-inputs
	$(call flow_inputs,$(LOW_FINAL)/$(FLOW_DESIGN).def flow/settings.tcl $(SPARE_DIR)/plan.py $(SPARE_LEFS),python3 $(SPARE_DIR)/plan.py,python3 --version)

$(LOW_PLAN): $(LOW_SPARES)/plan/inputs.sha256
	$(call flow_run,low-power spare plan,$(LOW_SPARES)/plan/plan.log,python3 $(SPARE_DIR)/plan.py $(LOW_FINAL)/$(FLOW_DESIGN).def \
	  flow/settings.tcl $(LOW_PLAN) $(LOW_SPARES)/plan/report.txt $(SPARE_LEFS))

low-spare-plan: $(LOW_PLAN)

$(LOW_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(LOW_SPARES)/kit
	$(call flow_run,low-power kit,$(LOW_SPARES)/kit/kit.log,BUILD_DIR=$(LOW_SPARES) tclsh flow/kit.tcl)

$(LOW_SPARE_LAYOUT)/inputs.sha256: $(LOW_PLAN) $(LOW_KIT_FILES) flow-inputs
	$(call flow_inputs,$(LOW_FINAL)/$(FLOW_DESIGN).odb $(LOW_PLAN) $(LOW_KIT_FILES) constraints/iqi_func.sdc \
	  constraints/iqi_shift.sdc flow/settings.tcl $(LOW_SETTINGS) flow/timing.tcl flow/parasitics.tcl flow/extract.tcl \
	  $(SPARE_DIR)/layout.tcl,$(call layout_recipe,$(SPARE_DIR)/layout.tcl),$(layout_extract_version))

$(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).odb $(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).v $(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).lef &: $(LOW_SPARE_LAYOUT)/inputs.sha256
	$(call flow_run,low-power spare layout,$(LOW_SPARE_LAYOUT)/layout.log,$(low_environment) \
	  SPARE_START_DB=$(LOW_FINAL)/$(FLOW_DESIGN).odb SPARE_PLAN=$(LOW_PLAN) $(call layout_recipe,$(SPARE_DIR)/layout.tcl))

# Power recovery after the spares are in (low_power/eco.tcl): cells on paths with slack are
# downsized to the settings' slack floor, and their nets are routed again.
LOW_RECOVERY = $(LOW_BUILD)/recovery
LOW_LAYOUT = $(LOW_RECOVERY)/final
LOW_RECOVERY_KIT_FILES = $(patsubst $(KIT)/%,$(LOW_RECOVERY)/kit/%,$(KIT_FILES))

$(LOW_RECOVERY_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(LOW_RECOVERY)/kit
	$(call flow_run,low-power recovery kit,$(LOW_RECOVERY)/kit/kit.log,BUILD_DIR=$(LOW_RECOVERY) tclsh flow/kit.tcl)

$(LOW_RECOVERY)/inputs.sha256: $(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(LOW_RECOVERY_KIT_FILES) flow-inputs
	$(call flow_inputs,$(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).odb $(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).def $(LOW_RECOVERY_KIT_FILES) \
	  constraints/iqi_func.sdc constraints/iqi_shift.sdc flow/settings.tcl $(LOW_SETTINGS) flow/timing.tcl flow/parasitics.tcl \
	  flow/extract.tcl $(LOW_DIR)/eco.tcl,$(call layout_recipe,$(LOW_DIR)/eco.tcl),$(layout_extract_version))

$(LOW_LAYOUT)/$(FLOW_DESIGN).odb $(LOW_LAYOUT)/$(FLOW_DESIGN).def $(LOW_LAYOUT)/$(FLOW_DESIGN).v $(LOW_LAYOUT)/$(FLOW_DESIGN).lef &: $(LOW_RECOVERY)/inputs.sha256
	$(call flow_run,low-power recovery,$(LOW_RECOVERY)/eco.log,$(low_environment) BUILD_DIR=$(LOW_RECOVERY) \
	  ECO_START_DB=$(LOW_SPARE_LAYOUT)/$(FLOW_DESIGN).odb $(call layout_recipe,$(LOW_DIR)/eco.tcl))

$(LOW_LAYOUT)/gds.sha256: $(LOW_LAYOUT)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(LOW_LAYOUT)/$(FLOW_DESIGN).def $(LOW_RECOVERY_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(LOW_LAYOUT)/$(FLOW_DESIGN).gds: $(LOW_LAYOUT)/gds.sha256
	$(call flow_run,low-power gds,$(LOW_LAYOUT)/gds.log,BUILD_DIR=$(LOW_RECOVERY) $(call gds_recipe,flow/gds.py))

low-layout: $(LOW_LAYOUT)/$(FLOW_DESIGN).gds

# The delivered layout is this one with the mend of the link status and the register port, put in
# by an ECO (mend/low.mk). Later steps reuse the flow's rules on the mend's folder, with its final
# files given as made.
LOW_DELIVERED = $(LOW_MEND_FINAL)
LOW_MADE = $(foreach type,odb def v lef gds,-o $(LOW_DELIVERED)/$(FLOW_DESIGN).$(type))
low_layout_make = $(MAKE) FLOW_BUILD=$(LOW_MEND_BUILD) DESIGN_JSON=$(LOW_MEND_DESIGN_JSON) FLOW_SETTINGS=$(LOW_SETTINGS) \
  HANDOFF_SDC_RESOLVED=1 $(LOW_MADE)
LOW_SYNTH = $(LOW_BUILD)/synth/$(FLOW_DESIGN).v
LOW_CHECKS = CHECK_DB=$(LOW_DELIVERED)/$(FLOW_DESIGN).odb CHECK_DEF=$(LOW_DELIVERED)/$(FLOW_DESIGN).def \
  CHECK_SPEF=build/signoff/$(LOW_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(LOW_DELIVERED)/$(FLOW_DESIGN).v \
  CHECK_NETLIST=$(LOW_SYNTH) GRAY_LIMITS=signoff/iqi_lowpower.limits.toml PIN_TABLE=$(GRADE_PINS) \
  SPARE_LIST=$(LOW_MEND_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

.PHONY: low-check low-handoff low-handoff-read low-own-checks low-signoff-run low-picture low-lef

# the spare list goes into the hand-off beside the views
low-check: low-mend-layout
	$(low_layout_make) check-spares CHECK_DEF=$(LOW_DELIVERED)/$(FLOW_DESIGN).def SPARE_LIST=$(LOW_MEND_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

low-handoff: low-check
	$(low_layout_make) handoff

low-handoff-read: low-handoff
	$(low_layout_make) handoff-read READ_PARASITICS=build/signoff/$(LOW_SIGNOFF_NAME)/parasitics

# every own check on the revision's layout, the floorplan check with the netlist that sized it and the pin table
low-own-checks: low-mend-layout
	$(low_layout_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x check-spares $(LOW_CHECKS)

low-signoff-run: low-mend-layout low-mend-synth
	$(SIGNOFF) run $(LOW_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the revision's abstract keeps release 1.4's outline and pins; obstructions may differ and are listed
low-lef: low-mend-layout revision-layout
	$(call flow_run,low-power abstract,$(LOW_BUILD)/lef.log,python3 $(GRADE_DIR)/lef_compare.py $(REVISION_FINAL)/$(FLOW_DESIGN).lef \
	  $(LOW_DELIVERED)/$(FLOW_DESIGN).lef $(LOW_BUILD)/lef.txt)

low-picture: low-mend-layout
	$(call flow_run,low-power picture,$(LOW_BUILD)/picture.log,BUILD_DIR=$(LOW_MEND_BUILD) PICTURE_DEF=$(LOW_DELIVERED)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(LOW_BUILD)/layout.png $(call picture_recipe,flow/picture.tcl))

# The frozen start is release 1.4's final layout, rebuilt by make to its signed-off digest.
.PHONY: signoff-lowpower

# Release 4.0 from a clean build: releases 1.1 to 1.4 rebuilt to their digests, the pin table
# compared with release 1.4, the revision's synthesis, flow, spares and power recovery, the mend's
# ECO on that layout and its hand-off, the sign-off command, the view reading, the output comparison
# with release 1.4's mended copy, the own checks on its layout and the property check on its
# sources. Each runs even when an earlier one fails, and make fails if any did.
signoff-lowpower:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD) $(SPARE_BUILD) $(REVISION_BUILD) $(MEND_BUILD) $(LOW_BUILD)
	$(MAKE) spare-plan
	$(MAKE) grade-start grade-pins
	$(MAKE) low-mend-layout low-mend-synth low-picture
	status=0; \
	$(MAKE) low-handoff || status=1; \
	$(MAKE) low-lef || status=1; \
	$(MAKE) low-signoff-run || status=1; \
	$(MAKE) low-handoff-read || status=1; \
	$(MAKE) compare-outputs || status=1; \
	$(MAKE) low-own-checks || status=1; \
	$(MAKE) low-proof || status=1; \
	exit $$status
