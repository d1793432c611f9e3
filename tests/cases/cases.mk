.PHONY: spare-cases

spare-cases:
	tests/cases/spares/run.sh
