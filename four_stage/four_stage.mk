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

.PHONY: four-source four-synth four-floorplan four-place four-route four-final

four-source: $(FOUR_DESIGN_JSON)

# release 1.4's patched copy with the derivative's patches on top, and its design description
$(FOUR_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(FOUR_PATCHES) \
	  $(FOUR_DIR)/design.py,patch -p1,patch --version | head -1)

$(FOUR_DESIGN_JSON): $(FOUR_BUILD)/source.sha256 $(REVISION_DESIGN_JSON)
	rm -rf $(FOUR_SOURCE)
	mkdir -p $(FOUR_SOURCE)
	cp -r $(REVISION_SOURCE)/rtl $(REVISION_SOURCE)/tb $(FOUR_SOURCE)/
	for file in $(FOUR_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FOUR_SOURCE) < $$file || exit 1; done
	python3 $(FOUR_DIR)/design.py $(REVISION_DESIGN_JSON) $(REVISION_SOURCE) $(FOUR_SOURCE) $(FOUR_SETTINGS) $@

# the flow's stages in the derivative's folder, with its settings and release 1.4's constraints
four_make = $(MAKE) FLOW_BUILD=$(FOUR_BUILD) DESIGN_JSON=$(FOUR_DESIGN_JSON) FLOW_SETTINGS=$(FOUR_SETTINGS)

four-synth: four-source
	$(four_make) synth

four-floorplan: four-source
	$(four_make) floorplan

four-place: four-source
	$(four_make) place

four-route: four-source
	$(four_make) route

four-final: four-source
	$(four_make) final

# CI: the derivative's function checks on its copy
.PHONY: ci-four-function

ci-four-function: four-source
	$(SIGNOFF) run $(FOUR_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/four_function
	$(SIGNOFF) validate $(FOUR_SIGNOFF_CONFIG)
