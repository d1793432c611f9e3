SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/iqi.toml
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

include flow/flow.mk
include scripts/checks.mk
include tools/equivalence.mk
include eco/eco.mk
include eco/spares.mk
include eco/revision.mk
include mend/mend.mk
include grade_92m/grade.mk
include four_stage/four_stage.mk
include low_power/low_power.mk
include mend/low.mk
include formal/formal.mk
include tests/cases/cases.mk

.PHONY: help test ci ci-function ci-eco ci-revision ci-flow early bench mutants coverage signoff signoff-release-1.3 signoff-release-1.2 signoff-release-1.1 signoff-run own-checks handoff clean

help:
	@echo "make test       CI: function checks, flow through placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      testbench on the RTL through the sign-off command"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make final      through routing to GDS"
	@echo "make signoff    release 1.4: releases 1.1 to 1.3 from a clean build, the metal-only ID revision, the sign-off command and own checks"
	@echo "make signoff-lowpower   release 4.0, the low-power revision: release 1.4 rebuilt, the revision's flow, the mend's ECO, hand-off, sign-off command, output comparison and own checks"
	@echo "make signoff-4stage   release 3.0, the four-stage derivative: release 1.4 rebuilt, the derivative's flow, hand-off, sign-off command and own checks"
	@echo "make signoff-92m   release 2.0, the 92.16 MHz grade: release 1.4 rebuilt, the grade's flow, hand-off, sign-off command and own checks"
	@echo "make signoff-release-1.3   release 1.3, on its own sign-off configuration"
	@echo "make signoff-release-1.2   release 1.2, on its own sign-off configuration"
	@echo "make signoff-release-1.1   release 1.1 alone, on its own sign-off configuration"
	@echo "make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC in build/iqi/handoff"

test: ci

# the function checks of releases 1.1, 1.2, 1.4, the 92.16 MHz grade, the four-stage derivative and the
# low-power revision, the property check, the spare, mask, pin table and abstract cases and the layout
# runs of release 1.1, the grade, the derivative and the revision side by side
ci:
	$(MAKE) -j4 ci-function ci-eco ci-revision ci-flow ci-grade ci-four ci-low

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/function

ci-eco: eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/eco_function
	$(SIGNOFF) validate $(SPARE_SIGNOFF_CONFIG)
	$(MAKE) spare-cases
	$(MAKE) proof

ci-revision: revision-source
	$(SIGNOFF) run $(REVISION_SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(CI_OUT)/revision_function
	$(SIGNOFF) validate $(REVISION_SIGNOFF_CONFIG)
	$(MAKE) mask-cases
	$(MAKE) pin-cases
	$(MAKE) lef-cases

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

# Release 1.4: a clean rebuild of release 1.1 to GDS, the 1.2 ECO on it, the 1.3 spares on that, the
# metal-only ID revision on the spares, its spare list, mask list and hand-off views, the sign-off
# command, the project's own checks on the 1.4 layout and the property check. Each runs even when an
# earlier one fails, and make fails if any did.
signoff:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD) $(SPARE_BUILD) $(REVISION_BUILD)
	$(MAKE) spare-plan
	$(MAKE) revision-layout revision-synth revision-pictures
	status=0; \
	$(MAKE) revision-handoff || status=1; \
	$(MAKE) revision-lef || status=1; \
	$(MAKE) revision-signoff-run || status=1; \
	$(MAKE) revision-own-checks || status=1; \
	$(MAKE) revision-read-path || status=1; \
	$(MAKE) proof || status=1; \
	exit $$status

# release 1.3 as it was signed off, on its own configuration
signoff-release-1.3:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD) $(SPARE_BUILD)
	$(MAKE) spare-plan
	$(MAKE) spare-layout spare-handoff spare-pictures
	status=0; \
	$(MAKE) spare-lef || status=1; \
	$(MAKE) spare-signoff-run || status=1; \
	$(MAKE) spare-own-checks || status=1; \
	$(MAKE) proof || status=1; \
	exit $$status

# release 1.2 as it was signed off, on its own configuration
signoff-release-1.2:
	$(MAKE) flow-clean
	rm -rf $(ECO_BUILD)
	$(MAKE) eco-layout eco-handoff eco-picture
	status=0; \
	$(MAKE) eco-lef || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) proof || status=1; \
	exit $$status

# release 1.1 as it was signed off, on its own configuration
signoff-release-1.1:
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

# the README's picture, a smaller copy of the release 4.0 layout
.PHONY: layout-picture
layout-picture: low-picture
	convert $(LOW_BUILD)/layout.png -resize 800x doc/layout.png
