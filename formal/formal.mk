# lane-reset status proof, on the patched copy (proof), on the released RTL (proof-released), on
# the mended copy of releases 2.0 and 3.0 (proof-mend) and on release 4.0's copy (low-proof)
FORMAL_BUILD := build/formal
FORMAL_JOB := formal/lane_reset.sby
formal_run = TMPDIR=/tmp sby -f -j 3 $(FORMAL_JOB) --prefix $(FORMAL_BUILD)/lane_reset

.PHONY: proof proof-trace proof-released proof-mend proof-mend-trace low-proof low-proof-trace

# k-induction of every property and auxiliary invariant, and the covers that show the cases are reached
proof: eco-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) patched_prove patched_cover

# the bounded check from reset on the patched copy, which gives a trace where a property fails
proof-trace: eco-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) patched_bmc

# expected to fail the status property with a trace from reset
proof-released:
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) released_bmc

# the mended copy, from which releases 2.0 and 3.0 are built
proof-mend: mend-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) mend_prove mend_cover

proof-mend-trace: mend-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) mend_bmc

# release 4.0's mended copy, whose buffer entries are each written through a clock gate
low-proof: low-mend-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) low_prove low_cover

low-proof-trace: low-mend-source
	@mkdir -p $(FORMAL_BUILD)
	$(formal_run) low_bmc
