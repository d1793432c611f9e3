FLOW_DESIGN := iqi
FLOW_BUILD ?= build/$(FLOW_DESIGN)
DESIGN_JSON ?= design.json

include tools/tools.mk

# $(call design_field,KEY.KEY): a field of the design description, lists joined by blanks
design_field = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: (d or {}).get(k), sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
  value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
  print(" ".join(map(str, value)) if isinstance(value, list) else "" if value is None else value)' $(DESIGN_JSON) $(1))

FLOW_TOP = $(call design_field,top)
FLOW_SOURCES = $(call design_field,files)
FLOW_SDC = $(firstword $(call design_field,flow.sdc))

# A part other than release 1.1 names a settings file that is read after flow/settings.tcl and
# overrides it (FLOW_SETTINGS), and the folder of its mode constraints (SDC_DIR), which the
# layout's shift timing, the hand-off views, the clock reports and the view reading take.
FLOW_SETTINGS ?=
export FLOW_SETTINGS
SETTINGS = flow/settings.tcl $(FLOW_SETTINGS)
SDC_DIR ?= constraints

KIT = $(FLOW_BUILD)/kit
SYNTH = $(FLOW_BUILD)/synth
FLOORPLAN = $(FLOW_BUILD)/floorplan
PLACE = $(FLOW_BUILD)/place
CTS = $(FLOW_BUILD)/cts
ROUTE = $(FLOW_BUILD)/route
ECO = $(FLOW_BUILD)/eco
FINAL = $(FLOW_BUILD)/final
HANDOFF = $(FLOW_BUILD)/handoff
KIT_FILES = $(foreach master,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
  $(KIT)/$(master).lef $(KIT)/$(master).lib)
SRAM_VIEWS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_*.lib)

# the layout stages leave test_mode and scan_en free in the constraints, so shift paths are timed too
layout_environment = BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) TEST_INPUTS_FREE=1 \
  EXTRACT_COMMAND='$(extract_command)'

.PHONY: synth floorplan place cts route eco final handoff check-clock-tree flow-clean flow-inputs

synth: $(SYNTH)/$(FLOW_DESIGN).v
floorplan: $(FLOORPLAN)/$(FLOW_DESIGN).def
place: $(PLACE)/$(FLOW_DESIGN).def $(FLOW_BUILD)/placed.png
cts: $(CTS)/$(FLOW_DESIGN).def
route: $(ROUTE)/$(FLOW_DESIGN).def
eco: $(ECO)/$(FLOW_DESIGN).def
final: $(FINAL)/$(FLOW_DESIGN).def $(FINAL)/$(FLOW_DESIGN).gds $(FLOW_BUILD)/routed.png

# A stage's inputs.sha256 lists the checksums of what it reads and the text of its command.
# It is rewritten only when that changes, so a stage is redone on new content, not on new dates.
# $(call flow_inputs,FILES,COMMAND,VERSION COMMAND)
define flow_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' '$(2)' >> $@.new
	@$(3) >> $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call flow_run,STAGE,LOG,COMMAND)
define flow_run
	@echo "$(1): running, log in $(2)"
	@start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	  echo "$(1): done in $$(($$(date +%s) - start)) s"; \
	else \
	  tail -n 30 $(2); echo "$(1): failed, see $(2)"; exit 1; \
	fi
endef

# run-time copies of the SRAM views
$(KIT)/inputs.sha256: flow-inputs
	$(call flow_inputs,flow/kit.tcl $(SETTINGS) $(SRAM_VIEWS),tclsh flow/kit.tcl,echo 'puts [info patchlevel]' | tclsh)

$(KIT_FILES) &: $(KIT)/inputs.sha256
	$(call flow_run,kit,$(KIT)/kit.log,BUILD_DIR=$(FLOW_BUILD) tclsh flow/kit.tcl)

# synthesis
$(SYNTH)/inputs.sha256: $(KIT_FILES) flow-inputs
	$(if $(FLOW_SOURCES),,$(error $(DESIGN_JSON) names no RTL files))
	$(if $(FLOW_SDC),,$(error $(DESIGN_JSON) names no constraints under flow.sdc))
	$(call flow_inputs,$(FLOW_SOURCES) $(FLOW_SDC) $(KIT_FILES) tools/synth.tcl $(SETTINGS),$(FLOW_TOP) $(call synth_recipe,$(FLOW_SOURCES)),$(synth_version))

$(SYNTH)/$(FLOW_DESIGN).v: $(SYNTH)/inputs.sha256
	$(call flow_run,synth,$(SYNTH)/synth.log,BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC) \
	  SYNTH_TOP=$(FLOW_TOP) SYNTH_INCLUDES="$(call design_field,inc)" SYNTH_DEFINES="$(call design_field,defines)" \
	  $(call synth_recipe,$(FLOW_SOURCES)))

# floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SCRIPTS = $(SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl

$(FLOORPLAN)/inputs.sha256: $(SYNTH)/$(FLOW_DESIGN).v flow-inputs
	$(call flow_inputs,$(SYNTH)/$(FLOW_DESIGN).v $(KIT_FILES) $(FLOORPLAN_SCRIPTS),$(call layout_recipe,flow/floorplan.tcl),$(layout_version))

$(FLOORPLAN)/$(FLOW_DESIGN).odb $(FLOORPLAN)/$(FLOW_DESIGN).def &: $(FLOORPLAN)/inputs.sha256
	$(call flow_run,floorplan,$(FLOORPLAN)/floorplan.log,$(layout_environment) $(call layout_recipe,flow/floorplan.tcl))

# global placement, scan chains, repair and legal placement
PLACE_SCRIPTS = $(SETTINGS) flow/place.tcl flow/gray_pointers.tcl flow/scan_stitch.tcl

$(PLACE)/inputs.sha256: $(FLOORPLAN)/$(FLOW_DESIGN).odb flow-inputs
	$(call flow_inputs,$(FLOORPLAN)/$(FLOW_DESIGN).odb $(FLOW_SDC) $(KIT_FILES) $(PLACE_SCRIPTS),$(call layout_recipe,flow/place.tcl),$(layout_version))

$(PLACE)/$(FLOW_DESIGN).odb $(PLACE)/$(FLOW_DESIGN).def &: $(PLACE)/inputs.sha256
	$(call flow_run,place,$(PLACE)/place.log,$(layout_environment) $(call layout_recipe,flow/place.tcl))

# picture of the placed design
$(FLOW_BUILD)/picture.sha256: $(PLACE)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(PLACE)/$(FLOW_DESIGN).def $(KIT_FILES) $(SETTINGS) flow/picture.tcl,$(call picture_recipe,flow/picture.tcl),$(picture_version))

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/picture.sha256
	$(call flow_run,picture,$(PLACE)/picture.log,BUILD_DIR=$(FLOW_BUILD) PICTURE_DEF=$(PLACE)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$@ $(call picture_recipe,flow/picture.tcl))

# clock trees, then setup and hold repair at the slow and fast corners, from here on in both modes
SHIFT_SDC = $(SDC_DIR)/$(FLOW_DESIGN)_shift.sdc
CTS_SCRIPTS = $(SETTINGS) flow/cts.tcl flow/timing.tcl $(SHIFT_SDC)

$(CTS)/inputs.sha256: $(PLACE)/$(FLOW_DESIGN).odb flow-inputs
	$(call flow_inputs,$(PLACE)/$(FLOW_DESIGN).odb $(FLOW_SDC) $(KIT_FILES) $(CTS_SCRIPTS),$(call layout_recipe,flow/cts.tcl),$(layout_version))

$(CTS)/$(FLOW_DESIGN).odb $(CTS)/$(FLOW_DESIGN).def &: $(CTS)/inputs.sha256
	$(call flow_run,cts,$(CTS)/cts.log,$(layout_environment) $(call layout_recipe,flow/cts.tcl))

# global route, antenna repair, detailed route
ROUTE_SCRIPTS = $(SETTINGS) flow/route.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl $(SHIFT_SDC)

$(ROUTE)/inputs.sha256: $(CTS)/$(FLOW_DESIGN).odb flow-inputs
	$(call flow_inputs,$(CTS)/$(FLOW_DESIGN).odb $(FLOW_SDC) $(KIT_FILES) $(ROUTE_SCRIPTS),$(call layout_recipe,flow/route.tcl),$(layout_extract_version))

$(ROUTE)/$(FLOW_DESIGN).odb $(ROUTE)/$(FLOW_DESIGN).def &: $(ROUTE)/inputs.sha256
	$(call flow_run,route,$(ROUTE)/route.log,$(layout_environment) $(call layout_recipe,flow/route.tcl))

# ECO on the routed design; ECO_PARASITICS names a folder of CORNER.spef files to time it by
# (such as the sign-off run's), else the stage extracts its own
ECO_PARASITICS ?=
ECO_SPEF = $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))
ECO_SCRIPTS = $(SETTINGS) flow/eco.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl $(SHIFT_SDC)

$(ECO)/inputs.sha256: $(ROUTE)/$(FLOW_DESIGN).odb flow-inputs
	$(if $(ECO_PARASITICS),$(if $(ECO_SPEF),,$(error $(ECO_PARASITICS) holds no SPEF files)))
	$(call flow_inputs,$(ROUTE)/$(FLOW_DESIGN).odb $(FLOW_SDC) $(KIT_FILES) $(ECO_SCRIPTS) $(ECO_SPEF),$(call layout_recipe,flow/eco.tcl),$(layout_extract_version))

$(ECO)/$(FLOW_DESIGN).odb $(ECO)/$(FLOW_DESIGN).def &: $(ECO)/inputs.sha256
	$(call flow_run,eco,$(ECO)/eco.log,$(layout_environment) ECO_PARASITICS=$(ECO_PARASITICS) $(call layout_recipe,flow/eco.tcl))

# fill, final database, netlist and abstract
FINAL_SCRIPTS = $(SETTINGS) flow/final.tcl

$(FINAL)/inputs.sha256: $(ECO)/$(FLOW_DESIGN).odb flow-inputs
	$(call flow_inputs,$(ECO)/$(FLOW_DESIGN).odb $(KIT_FILES) $(FINAL_SCRIPTS),$(call layout_recipe,flow/final.tcl),$(layout_version))

$(FINAL)/$(FLOW_DESIGN).odb $(FINAL)/$(FLOW_DESIGN).def $(FINAL)/$(FLOW_DESIGN).v $(FINAL)/$(FLOW_DESIGN).lef &: $(FINAL)/inputs.sha256
	$(call flow_run,final,$(FINAL)/final.log,$(layout_environment) $(call layout_recipe,flow/final.tcl))

# GDS: the DEF streamed with the cells' and SRAMs' layouts
$(FINAL)/gds.sha256: $(FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(FINAL)/$(FLOW_DESIGN).def $(KIT_FILES) $(SETTINGS) flow/gds.py,$(call gds_recipe,flow/gds.py),$(gds_version))

$(FINAL)/$(FLOW_DESIGN).gds: $(FINAL)/gds.sha256
	$(call flow_run,gds,$(FINAL)/gds.log,BUILD_DIR=$(FLOW_BUILD) $(call gds_recipe,flow/gds.py))

# picture of the routed design
$(FLOW_BUILD)/routed.sha256: $(FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(FINAL)/$(FLOW_DESIGN).def $(KIT_FILES) $(SETTINGS) flow/picture.tcl,$(call picture_recipe,flow/picture.tcl),$(picture_version))

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/routed.sha256
	$(call flow_run,picture,$(FINAL)/picture.log,BUILD_DIR=$(FLOW_BUILD) PICTURE_DEF=$(FINAL)/$(FLOW_DESIGN).def \
	  PICTURE_PNG=$@ $(call picture_recipe,flow/picture.tcl))

# hand-off views: parasitics of each corner extracted as sign-off extracts them, late and early
# Liberty views of each mode and corner from a session of their own, the abstract, netlist and
# GDS of the final stage, and the constraints of every mode
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SETS = func_ss_100C_1v60 func_tt_025C_1v80 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95
set_mode = $(firstword $(subst _, ,$(1)))
set_corner = $(patsubst $(call set_mode,$(1))_%,%,$(1))
HANDOFF_MODES = $(wildcard $(SDC_DIR)/$(FLOW_DESIGN)_*.sdc)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(FLOW_DESIGN)_$(corner).spef)
HANDOFF_LIBS = $(foreach set,$(HANDOFF_SETS),$(HANDOFF)/$(FLOW_DESIGN)_$(set)_late.lib $(HANDOFF)/$(FLOW_DESIGN)_$(set)_early.lib)
HANDOFF_VIEWS = $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(foreach file,$(HANDOFF_MODES),$(HANDOFF)/$(notdir $(file))) \
  $(foreach type,lef v gds,$(HANDOFF)/$(FLOW_DESIGN).$(type))

$(HANDOFF)/extract.sha256: $(FINAL)/$(FLOW_DESIGN).def flow-inputs
	$(call flow_inputs,$(FINAL)/$(FLOW_DESIGN).def $(KIT_FILES) $(SETTINGS) flow/extract.tcl,$(extract_command) flow/extract.tcl,$(EXTRACT_TOOL) -version)

$(HANDOFF_SPEF): $(HANDOFF)/$(FLOW_DESIGN)_%.spef: $(HANDOFF)/extract.sha256
	$(call flow_run,extract $*,$(HANDOFF)/extract_$*.log,EXTRACT_CORNER=$* EXTRACT_DEF=$(FINAL)/$(FLOW_DESIGN).def \
	  EXTRACT_SPEF=$@ $(extract_command) flow/extract.tcl)

$(HANDOFF)/inputs.sha256: $(FINAL)/$(FLOW_DESIGN).odb $(HANDOFF_SPEF) flow-inputs
	$(call flow_inputs,$(FINAL)/$(FLOW_DESIGN).odb $(HANDOFF_SPEF) $(HANDOFF_MODES) $(KIT_FILES) $(SETTINGS) flow/handoff.tcl flow/view_split.py,$(call layout_recipe,flow/handoff.tcl),$(layout_version))

# slow-corner clock reports of each mode, from the timer on the final layout and its parasitics
SLOW_CORNER = $(firstword $(HANDOFF_CORNERS))
HANDOFF_REPORTS = $(foreach mode,func shift,$(HANDOFF)/clocks_$(mode)_$(SLOW_CORNER).rpt)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# the set's name is MODE_CORNER
$(HANDOFF)/$(FLOW_DESIGN)_%_late.lib $(HANDOFF)/$(FLOW_DESIGN)_%_early.lib &: $(HANDOFF)/inputs.sha256
	$(call flow_run,handoff $*,$(HANDOFF)/$*.log,BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) \
	  SDC_FILE=$(SDC_DIR)/$(FLOW_DESIGN)_$(call set_mode,$*).sdc HANDOFF_MODE=$(call set_mode,$*) \
	  HANDOFF_CORNER=$(call set_corner,$*) $(call layout_recipe,flow/handoff.tcl))
	$(call flow_run,views $*,$(HANDOFF)/$*_split.log,python3 flow/view_split.py --mode $(call set_mode,$*) \
	  --corner $(call set_corner,$*) --parasitics $(FLOW_DESIGN)_$(call set_corner,$*).spef --clocks $(HANDOFF)/model/$*.clocks \
	  $(HANDOFF)/model/$*.lib $(HANDOFF)/model/$*.sdc $(HANDOFF)/$(FLOW_DESIGN)_$*_late.lib $(HANDOFF)/$(FLOW_DESIGN)_$*_early.lib)

$(HANDOFF)/clocks.sha256: $(HANDOFF)/$(FLOW_DESIGN)_$(SLOW_CORNER).spef flow-inputs
	$(call flow_inputs,$(FINAL)/$(FLOW_DESIGN).odb $(HANDOFF)/$(FLOW_DESIGN)_$(SLOW_CORNER).spef $(HANDOFF_MODES) $(KIT_FILES) $(SETTINGS) flow/clock_report.tcl,$(call layout_recipe,flow/clock_report.tcl),$(layout_version))

$(HANDOFF)/clocks_%_$(SLOW_CORNER).rpt: $(HANDOFF)/clocks.sha256
	$(call flow_run,clock report $*,$(HANDOFF)/clocks_$*.log,BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS) REPORT_MODE=$* REPORT_SDC=$(SDC_DIR)/$(FLOW_DESIGN)_$*.sdc \
	  $(if $(filter 1,$(HANDOFF_SDC_RESOLVED)),REPORT_RESOLVED_SDC=$(HANDOFF)/$(FLOW_DESIGN)_$*_resolved.sdc) \
	  $(call layout_recipe,flow/clock_report.tcl))

# The views read in an empty top beside flat timing of the final layout with the sign-off
# parasitics (READ_PARASITICS, one CORNER.spef each), group by group of ports. A record of what
# was read, redone on every call.
READ_PARASITICS ?= build/signoff/$(FLOW_DESIGN)/parasitics
HANDOFF_READ = $(HANDOFF)/reading
HANDOFF_READINGS = $(foreach set,$(HANDOFF_SETS),$(HANDOFF_READ)/$(set)_top.txt $(HANDOFF_READ)/$(set)_flat.txt)

.PHONY: handoff-read
handoff-read: handoff
	@for corner in $(HANDOFF_CORNERS); do \
	  test -f $(READ_PARASITICS)/$$corner.spef || { echo "handoff read: no $(READ_PARASITICS)/$$corner.spef"; exit 1; }; \
	done
	@rm -f $(HANDOFF_READINGS)
	@mkdir -p $(HANDOFF_READ)
	$(MAKE) -j 5 $(HANDOFF_READINGS)
	python3 scripts/handoff_table.py $(HANDOFF_READ) $(HANDOFF_READ)/table.txt $(HANDOFF_SETS)

$(HANDOFF_READ)/%_top.txt:
	$(call flow_run,handoff read top $*,$(HANDOFF_READ)/$*_top.log,BUILD_DIR=$(FLOW_BUILD) READ_AS=top READ_SDC_DIR=$(SDC_DIR) \
	  READ_MODE=$(call set_mode,$*) READ_CORNER=$(call set_corner,$*) READ_DIR=$(HANDOFF_READ)/$*_top \
	  READ_OUT=$@ $(call layout_recipe,scripts/handoff_read.tcl))

$(HANDOFF_READ)/%_flat.txt:
	$(call flow_run,handoff read flat $*,$(HANDOFF_READ)/$*_flat.log,BUILD_DIR=$(FLOW_BUILD) READ_AS=flat READ_SDC_DIR=$(SDC_DIR) \
	  READ_MODE=$(call set_mode,$*) READ_CORNER=$(call set_corner,$*) READ_DIR=$(HANDOFF_READ)/$*_flat \
	  READ_SPEF=$(READ_PARASITICS)/$(call set_corner,$*).spef READ_OUT=$@ $(call check_recipe,scripts/handoff_read.tcl))

# A part that names HANDOFF_SDC_RESOLVED = 1 hands off each mode's constraints as the timer wrote
# them in the slow-corner clock report's session, with every period and delay resolved.
ifeq ($(HANDOFF_SDC_RESOLVED),1)
$(HANDOFF)/$(FLOW_DESIGN)_%.sdc: $(HANDOFF)/clocks_%_$(SLOW_CORNER).rpt
	cp $(HANDOFF)/$(FLOW_DESIGN)_$*_resolved.sdc $@
else
$(HANDOFF)/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@
endif

$(HANDOFF)/$(FLOW_DESIGN).%: $(FINAL)/$(FLOW_DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

# clock tree check: insertion delay and skew with the constraints' derates, judged at the slow
# corner and reported at the others, on the final layout, with the
# parasitics that CHECK_SPEF names (CORNER in place of the corner), else the newest at hand
check-clock-tree: $(FINAL)/$(FLOW_DESIGN).def
	@mkdir -p $(FLOW_BUILD)/checks
	@echo "clock tree: running, log in $(FLOW_BUILD)/checks/clock_tree.log"
	@BUILD_DIR=$(FLOW_BUILD) SDC_FILE=$(FLOW_SDC) CHECK_DEF=$(FINAL)/$(FLOW_DESIGN).def CHECK_SPEF=$(CHECK_SPEF) \
	  timeout $(or $(CHECK_TIMEOUT),600) $(call check_recipe,scripts/clock_tree.tcl) > $(FLOW_BUILD)/checks/clock_tree.log 2>&1; \
	  tclsh scripts/check_log.tcl $(FLOW_BUILD)/checks/clock_tree.log $$? 'clock tree'

flow-clean:
	rm -rf $(FLOW_BUILD)
