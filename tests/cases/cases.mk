# included after scripts/checks.mk, whose check_run and CHECK_DEF it uses

SPARE_LIST ?= $(CHECKS)/spare_list.tsv
SPARE_MACRO_LEFS ?= $(wildcard $(KIT)/*.lef)
spare_check_command = python3 scripts/check_spares.py $(CHECK_DEF) --list $(SPARE_LIST) \
  $(addprefix --macro-lef=,$(SPARE_MACRO_LEFS))

.PHONY: check-spares spare-cases

# reads the DEF as given and never asks make to rebuild it
check-spares:
	$(call check_run,spares,$(CHECKS)/spares.log,$(spare_check_command))

spare-cases:
	tests/cases/spares/run.sh
