# Binner: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/checks.mk

PLACED_ODB = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)/3_3_place_gp.odb

.PHONY: ci test model-test cases cases-check bench mutants early help signoff signoff-run revb-trial

help:
	@echo "make ci          what CI runs: model tests, cases, bench and mutants, flow to global placement, early sign-off"
	@echo "make model-test  reference model tests"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off's lock, design and bench checks on the RTL"
	@echo "make synth scan floorplan place cts grt route final   flow stages (REVISION=base or revb)"
	@echo "make signoff     the base outline to GDS, the revision B trial, the own checks and the sign-off command"

test: ci

ci: model-test cases-check bench mutants reset-x reset-x-selftest flow-ci scan-shift scan-shift-selftest early

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be what the model writes now
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/gen_cases.py build/cases-check
	diff -r -q tests/cases build/cases-check

# Bench on the RTL
bench:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff-mutants

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB)

# Sign-off level: the base outline to GDS, the revision B trial to global
# route, the own checks, then the sign-off command with its figures recorded
signoff:
	$(MAKE) eco REVISION=base
	$(MAKE) clock-report REVISION=base
	$(MAKE) scan-shift-final REVISION=base
	$(MAKE) reset-x
	$(MAKE) revb-trial
	$(MAKE) signoff-run

revb-trial:
	$(MAKE) grt REVISION=revb

signoff-run:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --record
