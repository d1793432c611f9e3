# included after scripts/checks.mk, whose models and time-out it uses
COMPARE_REFERENCE ?= build/mend/design.json
COMPARE_REVISION ?= build/low_power/mend/design.json
COMPARE_OUT ?= build/low_power/compare
COMPARE_TESTS ?= workload restart
COMPARE_SEED ?= $(CHECK_SEED)

# $(call compare_file_list,DESIGN,LIST): the copy's RTL with the reference's bench and model, so both
# copies see the same stimulus
define compare_file_list
	@python3 -c 'import json, sys; \
	  copy, reference = (json.load(open(path)) for path in sys.argv[1:3]); \
	  rtl = copy.get("files") or sys.exit(sys.argv[1] + ": no RTL files"); \
	  bench = reference.get("bench", {}).get("files") or sys.exit(sys.argv[2] + ": no bench files"); \
	  model = [reference["model"]] if reference.get("model") else []; \
	  files = sys.argv[3:] + rtl + model + bench + ["scripts/output_trace.sv"]; \
	  print("\n".join(dict.fromkeys(files)))' $(1) $(COMPARE_REFERENCE) $(CELL_MODELS) $(SRAM_MODELS) > $(2)
endef

.PHONY: compare-outputs

# Every run of both copies goes side by side, and every comparison is made even after a failed run.
# A run passes only with exit status 0 and the bench's own pass line.
compare-outputs:
	$(foreach design,$(COMPARE_REFERENCE) $(COMPARE_REVISION),$(if $(wildcard $(design)),,$(error $(design) is missing)))
	@mkdir -p $(COMPARE_OUT)/reference $(COMPARE_OUT)/revision
	$(call compare_file_list,$(COMPARE_REFERENCE),$(COMPARE_OUT)/reference/files.f)
	$(call compare_file_list,$(COMPARE_REVISION),$(COMPARE_OUT)/revision/files.f)

	@echo "output comparison: $(COMPARE_REFERENCE) against $(COMPARE_REVISION), runs in $(COMPARE_OUT)"
	@for copy in reference revision; do \
	  for test in $(COMPARE_TESTS); do \
	    run=$(COMPARE_OUT)/$$copy/$$test; \
	    rm -f $$run.trace $$run.status; \
	    { timeout $(CHECK_TIMEOUT) $(call simulation_recipe,$(COMPARE_OUT)/$$copy/files.f,output_trace,$(COMPARE_SEED)) \
	        +test=$$test +trace=$$run.trace > $$run.log 2>&1; echo $$? > $$run.status; } & \
	  done; \
	done; \
	wait

	@status=0; \
	for copy in reference revision; do \
	  for test in $(COMPARE_TESTS); do \
	    run=$(COMPARE_OUT)/$$copy/$$test; \
	    code=$$(cat $$run.status 2> /dev/null || echo none); \
	    verdict=$$(grep -m1 -E '^BENCH (PASS|FAIL)' $$run.log || echo "no bench verdict"); \
	    echo "simulation $$copy $$test: exit status $$code, $$verdict, log in $$run.log"; \
	    if [ "$$code" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; fi; \
	  done; \
	done; \
	for test in $(COMPARE_TESTS); do \
	  python3 scripts/compare_outputs.py --name "outputs $$test" $(COMPARE_OUT)/reference/$$test.trace \
	    $(COMPARE_OUT)/revision/$$test.trace > $(COMPARE_OUT)/$$test.log 2>&1 || status=1; \
	  cat $(COMPARE_OUT)/$$test.log; \
	done; \
	if [ $$status = 0 ]; then echo "output comparison: pass"; else echo "output comparison: fail"; fi; \
	exit $$status
