# release 2.0: the 92.16 MHz grade of release 1.4, a new layout in release 1.4's outline and pins,
# included after eco/revision.mk
GRADE_DIR := grade_92m
GRADE_BUILD ?= build/grade_92m
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_DESIGN_JSON := $(GRADE_BUILD)/design.json
GRADE_PATCHES = $(sort $(wildcard $(GRADE_DIR)/*.patch))
GRADE_SETTINGS := $(GRADE_DIR)/settings.tcl
GRADE_SDC_DIR := constraints/grade_92m
GRADE_PERIOD := 10.85
GRADE_PINS := $(GRADE_DIR)/pins.tsv

.PHONY: grade-source grade-synth grade-place grade-route grade-final grade-pins grade-look

grade-source: $(GRADE_DESIGN_JSON)

# release 1.4's mended copy with the grade's timing patches on top, and its design description
$(GRADE_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(MEND_PATCHES) $(GRADE_PATCHES) \
	  $(GRADE_DIR)/design.py,patch -p1,patch --version | head -1)

$(GRADE_DESIGN_JSON): $(GRADE_BUILD)/source.sha256 $(MEND_DESIGN_JSON)
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(MEND_SOURCE)/rtl $(MEND_SOURCE)/tb $(GRADE_SOURCE)/
	for file in $(GRADE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $$file || exit 1; done
	python3 $(GRADE_DIR)/design.py $(MEND_DESIGN_JSON) $(MEND_SOURCE) $(GRADE_SOURCE) $(GRADE_SDC_DIR)/iqi_func.sdc \
	  $(GRADE_SETTINGS) $(GRADE_PERIOD) $@

# the flow's stages in the grade's folder, with its settings and constraints
grade_make = $(MAKE) FLOW_BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN_JSON) FLOW_SETTINGS=$(GRADE_SETTINGS) SDC_DIR=$(GRADE_SDC_DIR)

grade-synth: grade-source
	$(grade_make) synth

grade-place: grade-source
	$(grade_make) place

grade-route: grade-source
	$(grade_make) route

grade-final: grade-source
	$(grade_make) final

# release 1.4's pin shapes: the committed table written again from its final layout and compared
grade-pins: revision-layout
	@mkdir -p $(GRADE_BUILD)
	python3 scripts/pin_table.py write $(REVISION_FINAL)/$(FLOW_DESIGN).def $(GRADE_BUILD)/pins.tsv
	@diff -u $(GRADE_PINS) $(GRADE_BUILD)/pins.tsv > $(GRADE_BUILD)/pins.diff && \
	  echo "grade: the pin table equals release 1.4's pins" || \
	  { echo "grade: the pin table differs from release 1.4's final layout, see $(GRADE_BUILD)/pins.diff"; exit 1; }

# the first look: release 1.4's final layout timed with the grade's constraints and release 1.4's
# sign-off parasitics, its paths put in classes
GRADE_LOOK = $(GRADE_BUILD)/look
LOOK_PARASITICS ?= build/signoff/$(REVISION_SIGNOFF_NAME)/parasitics

grade-look: revision-layout
	@mkdir -p $(GRADE_LOOK)
	$(call flow_run,grade look,$(GRADE_LOOK)/look.log,$(layout_environment) BUILD_DIR=$(REVISION_BUILD) \
	  LOOK_FUNC_SDC=$(GRADE_SDC_DIR)/iqi_func.sdc LOOK_SHIFT_SDC=$(GRADE_SDC_DIR)/iqi_shift.sdc \
	  LOOK_DB=$(REVISION_FINAL)/$(FLOW_DESIGN).odb LOOK_SPEF=$(LOOK_PARASITICS)/CORNER.spef LOOK_SLACK=1.0 \
	  LOOK_OUT=$(GRADE_LOOK)/paths.tsv $(call layout_recipe,$(GRADE_DIR)/first_look.tcl))
	python3 $(GRADE_DIR)/path_classes.py $(GRADE_LOOK)/paths.tsv $(GRADE_LOOK)/classes.txt $(GRADE_LOOK)/worst.tsv

# Spares by release 1.3's method on the grade's final layout: the plan is written from that layout
# by release 1.3's planner, and release 1.3's layout step adds, ties, legalizes and routes them.
GRADE_SPARES = $(GRADE_BUILD)/spares
GRADE_LAYOUT = $(GRADE_SPARES)/final
GRADE_PLAN = $(GRADE_SPARES)/plan/spares.tsv
GRADE_KIT_FILES = $(patsubst $(KIT)/%,$(GRADE_SPARES)/kit/%,$(KIT_FILES))
GRADE_FINAL = $(GRADE_BUILD)/final
grade_environment = BUILD_DIR=$(GRADE_SPARES) THREADS=$(THREADS) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  SDC_FILE=$(GRADE_SDC_DIR)/iqi_func.sdc SHIFT_SDC_FILE=$(GRADE_SDC_DIR)/iqi_shift.sdc TEST_INPUTS_FREE=1 \
  EXTRACT_COMMAND='$(extract_command)'

.PHONY: grade-spare-plan grade-layout

$(GRADE_SPARES)/plan/inputs.sha256: grade-final flow-inputs
	$(call flow_inputs,$(GRADE_FINAL)/$(FLOW_DESIGN).def flow/settings.tcl $(SPARE_DIR)/plan.py $(SPARE_LEFS),python3 $(SPARE_DIR)/plan.py,python3 --version)

$(GRADE_PLAN): $(GRADE_SPARES)/plan/inputs.sha256
	$(call flow_run,grade spare plan,$(GRADE_SPARES)/plan/plan.log,python3 $(SPARE_DIR)/plan.py $(GRADE_FINAL)/$(FLOW_DESIGN).def \
	  flow/settings.tcl $(GRADE_PLAN) $(GRADE_SPARES)/plan/report.txt $(SPARE_LEFS))

grade-spare-plan: $(GRADE_PLAN)

$(GRADE_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(GRADE_SPARES)/kit
	$(call flow_run,grade kit,$(GRADE_SPARES)/kit/kit.log,BUILD_DIR=$(GRADE_SPARES) tclsh flow/kit.tcl)

$(GRADE_LAYOUT)/inputs.sha256: $(GRADE_PLAN) $(GRADE_KIT_FILES) flow-inputs
	$(call flow_inputs,$(GRADE_FINAL)/$(FLOW_DESIGN).odb $(GRADE_PLAN) $(GRADE_KIT_FILES) $(GRADE_SDC_DIR)/iqi_func.sdc \
	  $(GRADE_SDC_DIR)/iqi_shift.sdc flow/settings.tcl $(GRADE_SETTINGS) flow/timing.tcl flow/parasitics.tcl flow/extract.tcl \
	  $(SPARE_DIR)/layout.tcl,$(call layout_recipe,$(SPARE_DIR)/layout.tcl),$(layout_extract_version))

$(GRADE_LAYOUT)/$(FLOW_DESIGN).odb $(GRADE_LAYOUT)/$(FLOW_DESIGN).def $(GRADE_LAYOUT)/$(FLOW_DESIGN).v $(GRADE_LAYOUT)/$(FLOW_DESIGN).lef &: $(GRADE_LAYOUT)/inputs.sha256
	$(call flow_run,grade spare layout,$(GRADE_LAYOUT)/layout.log,$(grade_environment) \
	  SPARE_START_DB=$(GRADE_FINAL)/$(FLOW_DESIGN).odb SPARE_PLAN=$(GRADE_PLAN) $(call layout_recipe,$(SPARE_DIR)/layout.tcl))

$(GRADE_LAYOUT)/gds.sha256: $(GRADE_LAYOUT)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(GRADE_LAYOUT)/$(FLOW_DESIGN).def $(GRADE_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(GRADE_LAYOUT)/$(FLOW_DESIGN).gds: $(GRADE_LAYOUT)/gds.sha256
	$(call flow_run,grade gds,$(GRADE_LAYOUT)/gds.log,BUILD_DIR=$(GRADE_SPARES) $(call gds_recipe,flow/gds.py))

grade-layout: $(GRADE_LAYOUT)/$(FLOW_DESIGN).gds

# later steps reuse the flow's rules on the spares' folder, with its final files given as made
GRADE_MADE = $(foreach type,odb def v lef gds,-o $(GRADE_LAYOUT)/$(FLOW_DESIGN).$(type))
GRADE_SIGNOFF_CONFIG := signoff/iqi_92m.toml
GRADE_SIGNOFF_NAME := iqi-92m
grade_layout_make = $(MAKE) FLOW_BUILD=$(GRADE_SPARES) DESIGN_JSON=$(GRADE_DESIGN_JSON) FLOW_SETTINGS=$(GRADE_SETTINGS) \
  SDC_DIR=$(GRADE_SDC_DIR) HANDOFF_SDC_RESOLVED=1 $(GRADE_MADE)
GRADE_SYNTH = $(GRADE_BUILD)/synth/$(FLOW_DESIGN).v
GRADE_CHECKS = CHECK_DB=$(GRADE_LAYOUT)/$(FLOW_DESIGN).odb CHECK_DEF=$(GRADE_LAYOUT)/$(FLOW_DESIGN).def \
  CHECK_SPEF=build/signoff/$(GRADE_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(GRADE_LAYOUT)/$(FLOW_DESIGN).v \
  CHECK_NETLIST=$(GRADE_SYNTH) GRAY_SDC=$(GRADE_SDC_DIR)/iqi_func.sdc GRAY_LIMITS=signoff/iqi_92m.limits.toml \
  PIN_TABLE=$(GRADE_PINS) SPARE_LIST=$(GRADE_SPARES)/handoff/$(FLOW_DESIGN)_spares.tsv

.PHONY: grade-check grade-handoff grade-handoff-read grade-own-checks grade-signoff-run grade-picture grade-lef

# the spare list goes into the hand-off beside the views
grade-check: grade-layout
	$(grade_layout_make) check-spares CHECK_DEF=$(GRADE_LAYOUT)/$(FLOW_DESIGN).def SPARE_LIST=$(GRADE_SPARES)/handoff/$(FLOW_DESIGN)_spares.tsv

grade-handoff: grade-check
	$(grade_layout_make) handoff

grade-handoff-read: grade-handoff
	$(grade_layout_make) handoff-read READ_PARASITICS=build/signoff/$(GRADE_SIGNOFF_NAME)/parasitics

# every own check on the grade's layout, the floorplan check with the netlist that sized it and the pin table
grade-own-checks: grade-layout
	$(grade_layout_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x check-spares $(GRADE_CHECKS)

grade-signoff-run: grade-layout grade-synth
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the grade's abstract keeps release 1.4's outline and pins; obstructions may differ and are listed
grade-lef: grade-layout revision-layout
	$(call flow_run,grade abstract,$(GRADE_BUILD)/lef.log,python3 $(GRADE_DIR)/lef_compare.py $(REVISION_FINAL)/$(FLOW_DESIGN).lef \
	  $(GRADE_LAYOUT)/$(FLOW_DESIGN).lef $(GRADE_BUILD)/lef.txt)

grade-picture: grade-layout
	$(call flow_run,grade picture,$(GRADE_BUILD)/picture.log,BUILD_DIR=$(GRADE_SPARES) PICTURE_DEF=$(GRADE_LAYOUT)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(GRADE_BUILD)/layout.png $(call picture_recipe,flow/picture.tcl))

# CI: the grade's function checks on its copy, and its flow through placement with the floorplan
# check against release 1.4's pin table and the early sign-off run on the placed layout, and the
# property check on the mended copy
.PHONY: ci-grade ci-grade-function ci-grade-flow

ci-grade: ci-grade-function ci-grade-flow proof-mend

ci-grade-function: grade-source
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/grade_function
	$(SIGNOFF) validate $(GRADE_SIGNOFF_CONFIG)

ci-grade-flow: grade-place
	$(grade_make) check-floorplan PIN_TABLE=$(GRADE_PINS)
	$(SIGNOFF) run $(GRADE_SIGNOFF_CONFIG) -j 4 --early $(GRADE_BUILD)/place/$(FLOW_DESIGN).def --out $(CI_OUT)/grade_early

# The frozen start is release 1.4's final layout, rebuilt by make. Its DEF must be the one that
# the release was signed off on, since the grade keeps its outline and pins.
.PHONY: grade-start grade-digest signoff-92m

grade-start: revision-layout
	@sha256sum --check --strict $(GRADE_DIR)/start.sha256 || \
	  { echo "grade: the rebuilt release 1.4 layout differs from the signed-off one"; exit 1; }

# Release 2.0's own final layout, rebuilt by make, must be the one it was signed off on, since
# later parts build through the same floorplan, pin and clock-tree scripts.
grade-digest: grade-layout
	@sha256sum --check --strict $(GRADE_DIR)/final.sha256 || \
	  { echo "grade: the rebuilt release 2.0 layout differs from the signed-off one"; exit 1; }

# Release 2.0 from a clean build: releases 1.1 to 1.4 rebuilt to their digests, the pin table
# compared with release 1.4, the grade's flow and spares to their own digest, the hand-off, the
# sign-off command, the view reading, the own checks on the grade's layout and the property check
# on the mended copy. Each runs even when an earlier one fails, and make fails if any did.
signoff-92m:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD) $(SPARE_BUILD) $(REVISION_BUILD) $(MEND_BUILD) $(GRADE_BUILD)
	$(MAKE) spare-plan
	$(MAKE) grade-start grade-pins
	$(MAKE) grade-layout grade-synth grade-picture
	$(MAKE) grade-digest
	status=0; \
	$(MAKE) grade-handoff || status=1; \
	$(MAKE) grade-lef || status=1; \
	$(MAKE) grade-signoff-run || status=1; \
	$(MAKE) grade-handoff-read || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) proof-mend || status=1; \
	exit $$status
