# lane-reset status proof, on the patched copy (proof) and on the released RTL (proof-released)
FORMAL_BUILD := build/formal
FORMAL_JOB := formal/lane_reset.sby
formal_run = TMPDIR=/tmp sby -f -j 3 $(FORMAL_JOB) --prefix $(FORMAL_BUILD)/lane_reset

.PHONY: proof proof-trace proof-released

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
