UNIT_JOBS ?= 3

.PHONY: unit-benches

# unit benches of blocks whose inputs the chip's ports cannot reach, or not within the chip
# bench's budget, on the RTL and on listed mutants
unit-benches:
	JOBS=$(UNIT_JOBS) bash scripts/unit_benches.sh $(CURDIR)/build/unit
