# release 4.0 with the mend: the mend's cones put into release 4.0's first layout by an ECO on its
# routed database; included after low_power/low_power.mk
LOW_MEND_BUILD := build/low_power/mend
LOW_MEND_SOURCE := $(LOW_MEND_BUILD)/source
LOW_MEND_DESIGN_JSON := $(LOW_MEND_BUILD)/design.json

.PHONY: low-mend-source low-mend-synth

low-mend-source: $(LOW_MEND_DESIGN_JSON)

# the mended copy with the revision's patch on top
$(LOW_MEND_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(MEND_PATCHES) $(LOW_PATCHES) \
	  $(FOUR_DIR)/design.py,patch -p1,patch --version | head -1)

$(LOW_MEND_DESIGN_JSON): $(LOW_MEND_BUILD)/source.sha256 $(MEND_DESIGN_JSON)
	rm -rf $(LOW_MEND_SOURCE)
	mkdir -p $(LOW_MEND_SOURCE)
	cp -r $(MEND_SOURCE)/rtl $(MEND_SOURCE)/tb $(LOW_MEND_SOURCE)/
	for file in $(LOW_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LOW_MEND_SOURCE) < $$file || exit 1; done
	python3 $(FOUR_DIR)/design.py $(MEND_DESIGN_JSON) $(MEND_SOURCE) $(LOW_MEND_SOURCE) $(LOW_SETTINGS) $@

# synthesis of the mended copy with the revision's settings, whose cones the ECO takes
low-mend-synth: low-mend-source
	$(MAKE) FLOW_BUILD=$(LOW_MEND_BUILD) DESIGN_JSON=$(LOW_MEND_DESIGN_JSON) FLOW_SETTINGS=$(LOW_SETTINGS) synth

# The start is release 4.0's first layout, rebuilt by make. Its DEF must be the one that was
# signed off, or the mend would land on another layout.
LOW_MEND_FINAL = $(LOW_MEND_BUILD)/final
LOW_MEND_KIT_FILES = $(patsubst $(KIT)/%,$(LOW_MEND_BUILD)/kit/%,$(KIT_FILES))

.PHONY: low-mend-start low-mend-layout

low-mend-start: low-layout
	@sha256sum --check --strict $(MEND_DIR)/low_start.sha256 || \
	  { echo "mend: the rebuilt release 4.0 layout differs from the signed-off one"; exit 1; }

# the new registers, the changed registers and their cones, from the mended copy's synthesis
$(LOW_MEND_BUILD)/cones.sha256: low-mend-synth low-mend-start flow-inputs
	$(call flow_inputs,$(LOW_MEND_BUILD)/synth/$(FLOW_DESIGN).v $(LOW_LAYOUT)/$(FLOW_DESIGN).v flow/cones.py \
	  $(MEND_DIR)/low_changed.txt,python3 flow/cones.py --changed,python3 --version)

$(LOW_MEND_BUILD)/cones.tcl: $(LOW_MEND_BUILD)/cones.sha256
	$(call flow_run,mend cones,$(LOW_MEND_BUILD)/cones.log,python3 flow/cones.py $(LOW_MEND_BUILD)/synth/$(FLOW_DESIGN).v \
	  $(LOW_LAYOUT)/$(FLOW_DESIGN).v $@ --changed $(MEND_DIR)/low_changed.txt)

# the mend on the routed database: cells, places, clock, scan, routes and fill
$(LOW_MEND_FINAL)/inputs.sha256: $(LOW_MEND_BUILD)/cones.tcl flow-inputs
	$(call flow_inputs,$(LOW_LAYOUT)/$(FLOW_DESIGN).odb $(LOW_MEND_BUILD)/cones.tcl $(LOW_MEND_KIT_FILES) constraints/iqi_func.sdc \
	  constraints/iqi_shift.sdc flow/settings.tcl $(LOW_SETTINGS) flow/timing.tcl flow/parasitics.tcl flow/extract.tcl \
	  flow/eco_start.tcl flow/eco_finish.tcl $(MEND_DIR)/layout.tcl,$(call layout_recipe,$(MEND_DIR)/layout.tcl),$(layout_extract_version))

$(LOW_MEND_FINAL)/$(FLOW_DESIGN).odb $(LOW_MEND_FINAL)/$(FLOW_DESIGN).def $(LOW_MEND_FINAL)/$(FLOW_DESIGN).v $(LOW_MEND_FINAL)/$(FLOW_DESIGN).lef &: $(LOW_MEND_FINAL)/inputs.sha256
	$(call flow_run,mend layout,$(LOW_MEND_FINAL)/layout.log,$(low_environment) BUILD_DIR=$(LOW_MEND_BUILD) \
	  ECO_START_DB=$(LOW_LAYOUT)/$(FLOW_DESIGN).odb ECO_CONES=$(LOW_MEND_BUILD)/cones.tcl $(call layout_recipe,$(MEND_DIR)/layout.tcl))

$(LOW_MEND_FINAL)/gds.sha256: $(LOW_MEND_FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(LOW_MEND_FINAL)/$(FLOW_DESIGN).def $(LOW_MEND_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(LOW_MEND_FINAL)/$(FLOW_DESIGN).gds: $(LOW_MEND_FINAL)/gds.sha256
	$(call flow_run,mend gds,$(LOW_MEND_FINAL)/gds.log,BUILD_DIR=$(LOW_MEND_BUILD) $(call gds_recipe,flow/gds.py))

low-mend-layout: $(LOW_MEND_FINAL)/$(FLOW_DESIGN).gds

# the mend's cells highlighted in the area that they span, by release 1.2's close-up script
.PHONY: low-mend-picture

low-mend-picture: low-mend-layout
	$(call flow_run,mend close-up,$(LOW_MEND_BUILD)/closeup.log,BUILD_DIR=$(LOW_MEND_BUILD) PICTURE_DEF=$(LOW_MEND_FINAL)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(LOW_MEND_BUILD)/closeup.png PICTURE_CELLS=$(LOW_MEND_BUILD)/eco/added.txt $(call picture_recipe,$(ECO_DIR)/closeup.tcl))
