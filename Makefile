# Binner: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

PLACED_ODB = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)/3_3_place_gp.odb

.PHONY: ci test model-test cases cases-check bench mutants early help signoff signoff-run revb-trial

help:
	@echo "make ci          what CI runs: model tests, cases, bench and mutants, flow to global placement, early sign-off"
	@echo "make model-test  reference model tests"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off's lock, design and bench checks on the RTL"
	@echo "make synth scan floorplan place cts grt route final   flow stages (REVISION=base or revb)"
	@echo "make views       hand-off views of REVISION from its signed-off database into build/views/REVISION"
	@echo "make compare     both revisions' abstracts against the outline revision rules"
	@echo "make signoff     the base outline to GDS, the revision B trial, the own checks and the sign-off command"

test: ci

ci: model-test cases-check views-selftest bench mutants reset-x reset-x-selftest flow-ci scan-shift scan-shift-selftest early

# Reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be what the model writes now (tests/cases/views
# holds the hand-made inputs of the view checks)
cases-check:
	rm -rf build/cases-check
	$(PYTHON) tests/gen_cases.py build/cases-check
	diff -r -q -x views tests/cases build/cases-check

# Bench on the RTL
bench:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff-mutants

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB)

# Sign-off level: the base outline to GDS with its ECO, the revision B trial
# to global route beside it, the own checks, then the sign-off command with
# its figures recorded. Every check runs, and the target fails if any failed.
BASE_PLACE = $(BINNER_BUILD)/results/ihp-sg13g2/binner/base/3_place.odb
REVB_TRIAL_LOG = $(BINNER_BUILD)/revb_trial.log
signoff:
	$(MAKE) $(BASE_PLACE) REVISION=base
	failed=""; \
	{ $(MAKE) revb-trial > $(REVB_TRIAL_LOG) 2>&1; echo $$? > $(REVB_TRIAL_LOG).status; } & \
	$(MAKE) eco REVISION=base || failed="$$failed eco"; \
	for check in clock-report scan-shift-final reset-x; do \
	  $(MAKE) $$check REVISION=base || failed="$$failed $$check"; \
	done; \
	wait; \
	tail -n 20 $(REVB_TRIAL_LOG); \
	test "$$(cat $(REVB_TRIAL_LOG).status)" = 0 || failed="$$failed revb-trial"; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

revb-trial:
	$(MAKE) grt REVISION=revb

signoff-run:
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --record
