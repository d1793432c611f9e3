.PHONY: spare-cases mask-cases pin-cases lef-cases

spare-cases:
	tests/cases/spares/run.sh

mask-cases:
	tests/cases/masks/run.sh

pin-cases:
	tests/cases/pins/run.sh

lef-cases:
	tests/cases/lef/run.sh

# release 1.3 with one spare flop stitched into a scan chain, and with one in place of a chain flop,
# against the floorplan check as the spares' own checks run it
FLOORPLAN_SPARE_DB ?= $(SPARE_FINAL)/$(FLOW_DESIGN).odb
FLOORPLAN_SPARE_CASE := build/cases/floorplan_spare
floorplan_spare_check = $(MAKE) --no-print-directory check-floorplan FLOW_BUILD=$(FLOORPLAN_SPARE_CASE) \
  DESIGN_JSON=$(ECO_DESIGN_JSON) CHECK_NETLIST=$(ECO_SYNTH)

.PHONY: floorplan-spare-case

floorplan-spare-case:
	@rm -rf $(FLOORPLAN_SPARE_CASE)
	@mkdir -p $(FLOORPLAN_SPARE_CASE)
	@STITCH_DB=$(FLOORPLAN_SPARE_DB) STITCHED_DB=$(FLOORPLAN_SPARE_CASE)/stitched.odb timeout $(CHECK_TIMEOUT) \
	  $(call layout_recipe,tests/cases/floorplan_spare/stitch.tcl) > $(FLOORPLAN_SPARE_CASE)/stitch.log 2>&1 || \
	  { tail -n 5 $(FLOORPLAN_SPARE_CASE)/stitch.log; echo "floorplan spare case: no stitched copy"; exit 1; }
	@grep '^stitch: ' $(FLOORPLAN_SPARE_CASE)/stitch.log
	@$(floorplan_spare_check) CHECKS=$(FLOORPLAN_SPARE_CASE)/real CHECK_DB=$(FLOORPLAN_SPARE_DB) || \
	  { echo "floorplan spare case: FAILED, release 1.3 did not pass"; exit 1; }
	@! $(floorplan_spare_check) CHECKS=$(FLOORPLAN_SPARE_CASE)/stitched CHECK_DB=$(FLOORPLAN_SPARE_CASE)/stitched.odb || \
	  { echo "floorplan spare case: FAILED, the check passed a bad case"; exit 1; }
	@grep -Eq '^FAIL +spare flops, off the chains ' $(FLOORPLAN_SPARE_CASE)/stitched/floorplan.log && \
	  grep -qx 'floorplan check: 1 failed' $(FLOORPLAN_SPARE_CASE)/stitched/floorplan.log || \
	  { echo "floorplan spare case: FAILED, the verdict does not name the spare alone"; exit 1; }
	@STITCH_SWAP=1 STITCH_DB=$(FLOORPLAN_SPARE_DB) STITCHED_DB=$(FLOORPLAN_SPARE_CASE)/swapped.odb timeout $(CHECK_TIMEOUT) \
	  $(call layout_recipe,tests/cases/floorplan_spare/stitch.tcl) > $(FLOORPLAN_SPARE_CASE)/swap.log 2>&1 || \
	  { tail -n 5 $(FLOORPLAN_SPARE_CASE)/swap.log; echo "floorplan spare case: no swapped copy"; exit 1; }
	@grep '^stitch: ' $(FLOORPLAN_SPARE_CASE)/swap.log
	@! $(floorplan_spare_check) CHECKS=$(FLOORPLAN_SPARE_CASE)/swapped CHECK_DB=$(FLOORPLAN_SPARE_CASE)/swapped.odb || \
	  { echo "floorplan spare case: FAILED, the check passed a spare in place of a chain flop"; exit 1; }
	@grep -Eq '^FAIL +spare flops, off the chains ' $(FLOORPLAN_SPARE_CASE)/swapped/floorplan.log || \
	  { echo "floorplan spare case: FAILED, the swap's verdict does not name the spare"; exit 1; }
	@echo "floorplan spare case: pass"
