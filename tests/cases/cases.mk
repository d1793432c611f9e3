.PHONY: spare-cases mask-cases

spare-cases:
	tests/cases/spares/run.sh

mask-cases:
	tests/cases/masks/run.sh
