# release 1.2: the lane-reset status change as an ECO on release 1.1's final layout
ECO_NAME := lane_reset_status
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN_JSON := $(ECO_BUILD)/design.json
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-source

eco-source: $(ECO_DESIGN_JSON)

# the copy: rtl/ and tb/ with the change's patches, redone when any of them changes
$(ECO_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES),patch -p1,patch --version | head -1)

$(ECO_DESIGN_JSON): $(ECO_BUILD)/source.sha256 design.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

# synthesis of the copy, with the frozen flow's script and settings
ECO_SYNTH = $(ECO_BUILD)/synth/$(FLOW_DESIGN).v
ECO_FINAL = $(ECO_BUILD)/final
ECO_START_BUILD := build/$(FLOW_DESIGN)
ECO_START := $(ECO_START_BUILD)/final

.PHONY: eco-synth eco-start eco-layout

eco-synth: eco-source
	$(MAKE) synth FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)

# The start is release 1.1's final layout, rebuilt by the frozen flow. Its DEF must be the one
# that the release was signed off on, or the change would land on another layout.
eco-start:
	$(MAKE) final FLOW_BUILD=$(ECO_START_BUILD) DESIGN_JSON=design.json
	@sha256sum --check --strict $(ECO_DIR)/start.sha256 || \
	  { echo "eco: the rebuilt release 1.1 layout differs from the signed-off one"; exit 1; }

# the new registers and their fan-in cones, from the copy's synthesis against the start's netlist
$(ECO_BUILD)/cones.sha256: eco-synth eco-start flow-inputs
	$(call flow_inputs,$(ECO_SYNTH) $(ECO_START)/$(FLOW_DESIGN).v flow/cones.py,python3 flow/cones.py,python3 --version)

$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.sha256
	$(call flow_run,eco cones,$(ECO_BUILD)/cones.log,python3 flow/cones.py $(ECO_SYNTH) $(ECO_START)/$(FLOW_DESIGN).v $@)

# the change on the routed database: cells, places, clock, scan, routes and fill
ECO_KIT_FILES = $(patsubst $(KIT)/%,$(ECO_BUILD)/kit/%,$(KIT_FILES))

$(ECO_FINAL)/inputs.sha256: $(ECO_BUILD)/cones.tcl flow-inputs
	$(call flow_inputs,$(ECO_START)/$(FLOW_DESIGN).odb $(ECO_BUILD)/cones.tcl $(ECO_KIT_FILES) $(FLOW_SDC) constraints/$(FLOW_DESIGN)_shift.sdc \
	  flow/settings.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl flow/eco_start.tcl flow/eco_finish.tcl $(ECO_DIR)/layout.tcl,$(call layout_recipe,$(ECO_DIR)/layout.tcl),$(layout_extract_version))

$(ECO_FINAL)/$(FLOW_DESIGN).odb $(ECO_FINAL)/$(FLOW_DESIGN).def $(ECO_FINAL)/$(FLOW_DESIGN).v $(ECO_FINAL)/$(FLOW_DESIGN).lef &: $(ECO_FINAL)/inputs.sha256
	$(call flow_run,eco layout,$(ECO_FINAL)/layout.log,$(layout_environment) BUILD_DIR=$(ECO_BUILD) \
	  ECO_START_DB=$(ECO_START)/$(FLOW_DESIGN).odb ECO_CONES=$(ECO_BUILD)/cones.tcl $(call layout_recipe,$(ECO_DIR)/layout.tcl))

# GDS and picture of the changed layout
$(ECO_FINAL)/gds.sha256: $(ECO_FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(ECO_FINAL)/$(FLOW_DESIGN).def $(ECO_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(ECO_FINAL)/$(FLOW_DESIGN).gds: $(ECO_FINAL)/gds.sha256
	$(call flow_run,eco gds,$(ECO_FINAL)/gds.log,BUILD_DIR=$(ECO_BUILD) $(call gds_recipe,flow/gds.py))

eco-layout: $(ECO_FINAL)/$(FLOW_DESIGN).gds

# Later steps reuse the frozen flow's rules on the ECO's build folder. The ECO's own final files
# are given to make as made (-o), so that it never tries to rebuild them through the frozen
# stages. make does not pass -o on to a nested make, so these steps call no target that starts one.
ECO_MADE = $(foreach type,odb def v lef gds,-o $(ECO_FINAL)/$(FLOW_DESIGN).$(type))
ECO_SIGNOFF_CONFIG := signoff/iqi_eco.toml
ECO_SIGNOFF_NAME := iqi-eco
eco_make = $(MAKE) FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) $(ECO_MADE)

.PHONY: eco-handoff eco-handoff-read eco-own-checks eco-signoff-run eco-picture eco-lef

eco-handoff: eco-layout
	$(eco_make) handoff

eco-handoff-read: eco-handoff
	$(eco_make) handoff-read READ_PARASITICS=build/signoff/$(ECO_SIGNOFF_NAME)/parasitics

eco-own-checks: eco-layout
	$(eco_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x \
	  CHECK_DB=$(ECO_FINAL)/$(FLOW_DESIGN).odb CHECK_DEF=$(ECO_FINAL)/$(FLOW_DESIGN).def \
	  CHECK_SPEF=build/signoff/$(ECO_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(ECO_FINAL)/$(FLOW_DESIGN).v

eco-signoff-run: eco-layout
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the whole layout and a close-up of the change's cells
eco-picture: eco-layout
	$(eco_make) $(ECO_BUILD)/routed.png
	$(call flow_run,eco close-up,$(ECO_BUILD)/closeup.log,BUILD_DIR=$(ECO_BUILD) PICTURE_DEF=$(ECO_FINAL)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(ECO_BUILD)/closeup.png PICTURE_CELLS=$(ECO_BUILD)/eco/added.txt $(call picture_recipe,$(ECO_DIR)/closeup.tcl))

# the chip keeps release 1.1's abstract
eco-lef: eco-layout
	@diff -u $(ECO_START)/$(FLOW_DESIGN).lef $(ECO_FINAL)/$(FLOW_DESIGN).lef > $(ECO_BUILD)/lef.diff && \
	  echo "eco: the abstract equals release 1.1's" || \
	  { echo "eco: the abstract differs from release 1.1's, see $(ECO_BUILD)/lef.diff"; exit 1; }
