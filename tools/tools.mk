THREADS ?= 4
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
PICTURE_TOOL ?= openroad

# $(call synth_recipe,SOURCES); top, netlist and constraints come from the environment
synth_recipe = $(SYNTH_TOOL) tools/synth.tcl $(1)
synth_version = $(SYNTH_TOOL) --version

# $(call layout_recipe,SCRIPT)
layout_recipe = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
layout_version = $(LAYOUT_TOOL) --version

# $(call picture_recipe,SCRIPT); the layout tool draws no pictures, so OpenROAD renders offscreen
picture_recipe = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -gui -no_splash -exit $(1)
picture_version = $(PICTURE_TOOL) -version
