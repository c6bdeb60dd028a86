SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 8

include flow/slice.mk
include flow/slice_backend.mk
include flow/top.mk
include flow/top_backend.mk
include flow/top_gds.mk
include flow/top_eco.mk
include flow/checks_sim.mk
include flow/checks_unit.mk
include flow/checks_power.mk
include flow/flat.mk
include flow/slice_handoff.mk
# last: the stamp recipes that replace the earlier files' (flow/stamps.mk)
include flow/stamps.mk

.PHONY: help ci bench mutants early check-floorplan clean signoff

help:
	@echo "make ci               checks that run at every landing"
	@echo "make bench            sign-off bench runs at both levels"
	@echo "make mutants          bench, then mutants, at the top level"
	@echo "make unit-benches     unit benches of the loader, input stage, sequencer and slice, with their mutants"
	@echo "make slice-place      slice flow through detailed placement"
	@echo "make top-place        top flow through detailed placement"
	@echo "make early            constraint checks before routing, both levels"
	@echo "make check-floorplan  floorplan and scan targets of the placed levels"
	@echo "make slice-handoff    slice views and constraints to commit, with HANDOFF_RUN=rNN"
	@echo "make signoff          both levels to GDS, sign-off of each, then the own checks"

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

bench:
	$(SIGNOFF) run signoff/dce_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dce_top.bench
	$(SIGNOFF) run signoff/dce_slice.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dce_slice.bench

mutants:
	$(SIGNOFF) run signoff/dce_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/dce_top.mutants

early: slice-place top-synth
	$(SIGNOFF) run signoff/dce_slice.toml -j $(JOBS) --early $(SLICE_PLACED_ODB) --out build/signoff/dce_slice.early
	$(SIGNOFF) run signoff/dce_top.toml -j $(JOBS) --early $(TOP_SYNTH_NETLIST) --out build/signoff/dce_top.early

clean:
	rm -rf build/*
