# release 1.4: the ID revision, a metal-only change on release 1.3's spares, included after eco/spares.mk
REVISION_DIR := eco/id_revision
REVISION_BUILD := build/eco/id_revision
REVISION_SOURCE := $(REVISION_BUILD)/source
REVISION_DESIGN_JSON := $(REVISION_BUILD)/design.json
REVISION_PATCHES = $(sort $(wildcard $(REVISION_DIR)/*.patch))
REVISION_SPARES := $(REVISION_DIR)/spares_used.tsv
REVISION_LOADS := $(REVISION_DIR)/loads.tsv

.PHONY: revision-source revision-query revision-synth revision-start revision-layout revision-check revision-masks revision-handoff revision-pictures revision-read-path \
  revision-handoff-read revision-own-checks revision-signoff-run revision-pictures revision-lef

revision-source: $(REVISION_DESIGN_JSON)

# the 1.2 patched copy with the change's patches on top
$(REVISION_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES),patch -p1,patch --version | head -1)

$(REVISION_DESIGN_JSON): $(REVISION_BUILD)/source.sha256 $(ECO_DESIGN_JSON)
	rm -rf $(REVISION_SOURCE)
	mkdir -p $(REVISION_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(REVISION_SOURCE)/
	for file in $(REVISION_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REVISION_SOURCE) < $$file || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda path: sys.argv[3] + path[len(sys.argv[2]):] if path.startswith(sys.argv[2] + "/") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[4], "w"), indent=2)' $(ECO_DESIGN_JSON) $(ECO_SOURCE) $(REVISION_SOURCE) $@

# the logic of the change in release 1.3's final netlist, and the clusters near it
REVISION_QUERY_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

revision-query: revision-start
	@mkdir -p $(REVISION_BUILD)
	$(call flow_run,revision query,$(REVISION_BUILD)/query.log,python3 $(REVISION_DIR)/query.py $(REVISION_START)/$(FLOW_DESIGN).v \
	  $(REVISION_START)/$(FLOW_DESIGN).def $(REVISION_QUERY_LIB) $(REVISION_BUILD)/query.txt $(filter %.lef,$(SPARE_KIT_FILES)))

REVISION_SYNTH = $(REVISION_BUILD)/synth/$(FLOW_DESIGN).v
REVISION_FINAL = $(REVISION_BUILD)/final
REVISION_START = $(SPARE_FINAL)

revision-synth: revision-source
	$(MAKE) synth FLOW_BUILD=$(REVISION_BUILD) DESIGN_JSON=$(REVISION_DESIGN_JSON)

# The start is release 1.3's final layout, rebuilt by make. Its DEF must be the one that the
# release was signed off on, since its base layers are the chip's.
revision-start: spare-layout
	@sha256sum --check --strict $(REVISION_DIR)/start.sha256 || \
	  { echo "revision: the rebuilt release 1.3 layout differs from the signed-off one"; exit 1; }

# spare pins off their ties, new connections, and the touched nets routed again
REVISION_KIT_FILES = $(patsubst $(KIT)/%,$(REVISION_BUILD)/kit/%,$(KIT_FILES))

$(REVISION_KIT_FILES) &: flow/kit.tcl flow/settings.tcl
	@mkdir -p $(REVISION_BUILD)/kit
	$(call flow_run,revision kit,$(REVISION_BUILD)/kit/kit.log,BUILD_DIR=$(REVISION_BUILD) tclsh flow/kit.tcl)

$(REVISION_FINAL)/inputs.sha256: revision-start $(REVISION_KIT_FILES) flow-inputs
	$(call flow_inputs,$(REVISION_START)/$(FLOW_DESIGN).odb $(REVISION_SPARES) $(REVISION_LOADS) $(REVISION_KIT_FILES) $(FLOW_SDC) \
	  constraints/$(FLOW_DESIGN)_shift.sdc flow/settings.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl $(REVISION_DIR)/layout.tcl,$(call \
	  layout_recipe,$(REVISION_DIR)/layout.tcl) $(metal_only_route_options),$(layout_extract_version))

$(REVISION_FINAL)/$(FLOW_DESIGN).odb $(REVISION_FINAL)/$(FLOW_DESIGN).def $(REVISION_FINAL)/$(FLOW_DESIGN).v $(REVISION_FINAL)/$(FLOW_DESIGN).lef &: $(REVISION_FINAL)/inputs.sha256
	$(call flow_run,revision layout,$(REVISION_FINAL)/layout.log,$(layout_environment) BUILD_DIR=$(REVISION_BUILD) \
	  REVISION_START_DB=$(REVISION_START)/$(FLOW_DESIGN).odb REVISION_SPARES=$(REVISION_SPARES) REVISION_LOADS=$(REVISION_LOADS) \
	  METAL_ONLY_ROUTE_OPTIONS='$(metal_only_route_options)' \
	  $(call layout_recipe,$(REVISION_DIR)/layout.tcl))

$(REVISION_FINAL)/gds.sha256: $(REVISION_FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(REVISION_FINAL)/$(FLOW_DESIGN).def $(REVISION_KIT_FILES) flow/settings.tcl flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(REVISION_FINAL)/$(FLOW_DESIGN).gds: $(REVISION_FINAL)/gds.sha256
	$(call flow_run,revision gds,$(REVISION_FINAL)/gds.log,BUILD_DIR=$(REVISION_BUILD) $(call gds_recipe,flow/gds.py))

revision-layout: $(REVISION_FINAL)/$(FLOW_DESIGN).gds

# later steps reuse the frozen flow's rules on the change's folder, with its final files given as made
REVISION_MADE = $(foreach type,odb def v lef gds,-o $(REVISION_FINAL)/$(FLOW_DESIGN).$(type))
REVISION_SIGNOFF_CONFIG := signoff/iqi_1_4.toml
REVISION_SIGNOFF_NAME := iqi-1.4
revision_make = $(MAKE) FLOW_BUILD=$(REVISION_BUILD) DESIGN_JSON=$(REVISION_DESIGN_JSON) $(REVISION_MADE)

# the spare list and the mask list go into the hand-off beside the views
revision-check: revision-layout
	$(revision_make) check-spares CHECK_DEF=$(REVISION_FINAL)/$(FLOW_DESIGN).def SPARE_USED=$(REVISION_SPARES) \
	  SPARE_LIST=$(REVISION_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

revision-masks: revision-layout
	$(revision_make) check-masks CHECK_TIMEOUT=1800 MASK_BEFORE=$(REVISION_START)/$(FLOW_DESIGN).gds MASK_AFTER=$(REVISION_FINAL)/$(FLOW_DESIGN).gds \
	  MASK_LIST=$(REVISION_BUILD)/handoff/$(FLOW_DESIGN)_masks.tsv

revision-handoff: revision-check revision-masks
	$(revision_make) handoff

revision-handoff-read: revision-handoff
	$(revision_make) handoff-read READ_PARASITICS=build/signoff/$(REVISION_SIGNOFF_NAME)/parasitics

# the floorplan check sizes the core from the synthesized netlist of the change's copy
revision-own-checks: revision-layout
	$(revision_make) -k check-floorplan check-gray check-clock-tree check-scan check-reset-x check-spares \
	  CHECK_DB=$(REVISION_FINAL)/$(FLOW_DESIGN).odb CHECK_DEF=$(REVISION_FINAL)/$(FLOW_DESIGN).def \
	  CHECK_SPEF=build/signoff/$(REVISION_SIGNOFF_NAME)/parasitics/CORNER.spef RESET_X_NETLIST=$(REVISION_FINAL)/$(FLOW_DESIGN).v \
	  CHECK_NETLIST=$(REVISION_SYNTH) SPARE_USED=$(REVISION_SPARES) SPARE_LIST=$(REVISION_BUILD)/handoff/$(FLOW_DESIGN)_spares.tsv

revision-signoff-run: revision-layout revision-synth
	$(SIGNOFF) run $(REVISION_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# the chip keeps the released abstract
revision-lef: revision-layout
	@diff -u $(REVISION_START)/$(FLOW_DESIGN).lef $(REVISION_FINAL)/$(FLOW_DESIGN).lef > $(REVISION_BUILD)/lef.diff && \
	  echo "revision: the abstract equals release 1.3's" || \
	  { echo "revision: the abstract differs from release 1.3's, see $(REVISION_BUILD)/lef.diff"; exit 1; }

# the whole layout and a close-up of the used spares with the touched nets' routes
revision-pictures: revision-layout
	$(call flow_run,revision pictures,$(REVISION_BUILD)/pictures.log,BUILD_DIR=$(REVISION_BUILD) PICTURE_DEF=$(REVISION_FINAL)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$(REVISION_BUILD)/revision.png PICTURE_CLOSEUP=$(REVISION_BUILD)/closeup.png PICTURE_SPARES=$(REVISION_SPARES) \
	  PICTURE_LOADS=$(REVISION_LOADS) $(call picture_recipe,$(REVISION_DIR)/pictures.tcl))

# slack of the changed read path, release 1.3 and 1.4 each with the parasitics of its own layout step
REVISION_ENDPOINT := u_registers.read_data[7]$$_DFFE_PP_/D

revision-read-path: revision-layout
	$(call flow_run,read path 1.3,$(REVISION_BUILD)/read_path_1.3.log,$(layout_environment) BUILD_DIR=$(REVISION_BUILD) \
	  READ_PATH_DB=$(REVISION_START)/$(FLOW_DESIGN).odb READ_PATH_SPEF=$(SPARE_BUILD)/eco/$(FLOW_DESIGN)_CORNER.spef \
	  READ_PATH_ENDPOINT='$(REVISION_ENDPOINT)' READ_PATH_OUT=$(REVISION_BUILD)/read_path_1.3.txt $(call layout_recipe,$(REVISION_DIR)/read_path.tcl))
	$(call flow_run,read path 1.4,$(REVISION_BUILD)/read_path_1.4.log,$(layout_environment) BUILD_DIR=$(REVISION_BUILD) \
	  READ_PATH_DB=$(REVISION_FINAL)/$(FLOW_DESIGN).odb READ_PATH_SPEF=$(REVISION_BUILD)/eco/$(FLOW_DESIGN)_CORNER.spef \
	  READ_PATH_ENDPOINT='$(REVISION_ENDPOINT)' READ_PATH_OUT=$(REVISION_BUILD)/read_path_1.4.txt $(call layout_recipe,$(REVISION_DIR)/read_path.tcl))
	@grep -h '^read path:' $(REVISION_BUILD)/read_path_1.3.log $(REVISION_BUILD)/read_path_1.4.log
