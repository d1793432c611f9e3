# release 1.4's patched copy with the mend of the link status and the register port, from which
# the grade, the derivative and the low-power revision are built; included after eco/revision.mk
MEND_DIR := mend
MEND_BUILD := build/mend
MEND_SOURCE := $(MEND_BUILD)/source
MEND_DESIGN_JSON := $(MEND_BUILD)/design.json
MEND_PATCHES = $(sort $(wildcard $(MEND_DIR)/*.patch))

.PHONY: mend-source

mend-source: $(MEND_DESIGN_JSON)

$(MEND_BUILD)/source.sha256: flow-inputs
	$(call flow_inputs,$(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(ECO_PATCHES) $(REVISION_PATCHES) $(MEND_PATCHES) \
	  $(FOUR_DIR)/design.py,patch -p1,patch --version | head -1)

$(MEND_DESIGN_JSON): $(MEND_BUILD)/source.sha256 $(REVISION_DESIGN_JSON)
	rm -rf $(MEND_SOURCE)
	mkdir -p $(MEND_SOURCE)
	cp -r $(REVISION_SOURCE)/rtl $(REVISION_SOURCE)/tb $(MEND_SOURCE)/
	for file in $(MEND_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(MEND_SOURCE) < $$file || exit 1; done
	python3 $(FOUR_DIR)/design.py $(REVISION_DESIGN_JSON) $(REVISION_SOURCE) $(MEND_SOURCE) flow/settings.tcl $@
