THREADS ?= 8
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad
GDS_TOOL ?= klayout
CHECK_TOOL ?= openroad
EXTRACT_TOOL ?= openroad

# $(call synth_recipe,SOURCES); top, netlist and constraints come from the environment
synth_recipe = $(SYNTH_TOOL) tools/synth.tcl $(1)
synth_version = $(SYNTH_TOOL) --version

# $(call layout_recipe,SCRIPT)
layout_recipe = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
layout_version = $(LAYOUT_TOOL) --version

# Parasitics come from OpenROAD's extractor, one corner a session, as sign-off extracts them:
# the layout tool's own extractor read the same layout's clock nets 12 to 17% lighter or heavier.
extract_command = $(EXTRACT_TOOL) -threads 1 -no_splash -exit
layout_extract_version = { $(LAYOUT_TOOL) --version; $(EXTRACT_TOOL) -version; }

# $(call picture_recipe,SCRIPT); the layout tool draws no pictures, so OpenROAD renders offscreen
picture_recipe = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash -exit $(1)
picture_version = $(PICTURE_TOOL) -version

# $(call gds_recipe,SCRIPT); KLayout streams the DEF and merges the cells' layouts
gds_recipe = $(GDS_TOOL) -zz -r $(1)
gds_version = $(GDS_TOOL) -v

# $(call check_recipe,SCRIPT); the project's own checks time the DEF as sign-off does, in OpenROAD
check_recipe = $(CHECK_TOOL) -no_splash -exit $(1)

# detailed router options for a metal-only change: antennas are cured by metal bridges alone,
# since the router's default cure may add diodes or repeaters, which are base-layer changes
metal_only_route_options = -bridge_antennas

# every tool that the flow and the checks call, present before a run starts
TOOL_COMMANDS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(PICTURE_TOOL) $(GDS_TOOL) $(CHECK_TOOL) eqcheck poppy verilator signoff sby yices-smt2

.PHONY: tools-check
tools-check:
	@missing=0; \
	for tool in $(TOOL_COMMANDS); do \
	  if command -v $$tool > /dev/null; then echo "tool $$tool: $$(command -v $$tool)"; \
	  else echo "tool $$tool: missing"; missing=1; fi; \
	done; \
	exit $$missing
