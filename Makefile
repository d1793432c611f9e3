SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/iqi.toml
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

include flow/flow.mk
include scripts/checks.mk
include tools/equivalence.mk

.PHONY: help test ci ci-function ci-flow early bench mutants coverage signoff signoff-run own-checks handoff clean

help:
	@echo "make test       CI: function checks, flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      testbench on the RTL through the sign-off command"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make final      through routing to GDS"
	@echo "make signoff    every stage from a clean build, the sign-off command and the project's own checks"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC in build/iqi/handoff"

test: ci

# the function checks and the layout run side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-flow: place
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early

early: $(PLACE)/$(FLOW_DESIGN).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --early $(PLACE)/$(FLOW_DESIGN).def --out $(CI_OUT)/early

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only design,bench --out build/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/coverage

# a clean rebuild to GDS, the sign-off command, then the project's own checks on the same layout
# the own checks run even when the sign-off command fails, and make fails if either did
signoff:
	$(MAKE) flow-clean
	$(MAKE) final handoff
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# on the final layout, with the parasitics that the sign-off command extracted
FINAL_CHECKS = CHECK_DB=$(FINAL)/$(FLOW_DESIGN).odb CHECK_DEF=$(FINAL)/$(FLOW_DESIGN).def \
  CHECK_SPEF=build/signoff/iqi/parasitics/CORNER.spef RESET_X_NETLIST=$(FINAL)/$(FLOW_DESIGN).v

own-checks:
	$(MAKE) check-floorplan $(FINAL_CHECKS)
	$(MAKE) check-gray $(FINAL_CHECKS)
	$(MAKE) check-clock-tree $(FINAL_CHECKS)
	$(MAKE) check-scan $(FINAL_CHECKS)
	$(MAKE) check-reset-x $(FINAL_CHECKS)

clean:
	rm -rf build/*

# the README's picture, a smaller copy of the routed design's picture
.PHONY: layout-picture
layout-picture: $(FLOW_BUILD)/routed.png
	convert $(FLOW_BUILD)/routed.png -resize 640x doc/layout.png
