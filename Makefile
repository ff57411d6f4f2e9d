# Binner: model, bench, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# The mutants check runs its mutants' benches and proofs side by side. Its
# proofs stop at a limit of CPU time, and the one that sets aside the ingress
# clock gate's enable stuck at 1 needs about 26 s of its 30 s at 4 jobs on a
# quiet machine and ran out at 8 jobs; that mutant then stays a survivor and
# the score falls below its bar. So every run that holds the mutants check,
# the whole sign-off runs included, runs at 4 jobs.
MUTANTS_CORES ?= 4

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

PLACED_ODB = $(BINNER_BUILD)/results/ihp-sg13g2/binner/$(REVISION)/3_3_place_gp.odb

.PHONY: ci ci-pair ci-quick ci-scan-checks test model-test cases cases-check bench mutants early help signoff revision-signoff signoff-run signoff-run-revb release

help:
	@echo "make ci          what CI runs: model tests, cases, bench and mutants, flow to global placement, early sign-off"
	@echo "make model-test  reference model tests"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make bench       sign-off's lock, design and bench checks on the RTL"
	@echo "make synth scan floorplan place cts grt route final   flow stages (REVISION=base or revb)"
	@echo "make views       hand-off views of REVISION from its signed-off database into build/views/REVISION"
	@echo "make compare     both revisions' abstracts against the outline revision rules"
	@echo "make signoff     both outlines to GDS with their ECOs, the own checks, the comparison and the sign-off command on each"
	@echo "make release     make signoff with sign-off's release bars from an empty build folder, taken up again after a stop"

test: ci

# The checks of CI, the longer ones side by side: the quick checks of the
# model, cases, views, bench, reset and clock gates (one to two threads)
# beside synthesis and the scan netlist, then the mutants alone, then the
# global placement (8) beside the scan shift checks of the scan netlist
# (two). The mutants check runs alone because one of its proofs needs about
# 26 s of its 30 s of CPU time even at 4 jobs on a quiet machine. Each pair
# runs as two make processes, since the flow's own make runs its steps in
# parallel under a shared job server; the second of each pair writes to a
# log of its own, shown when it ends.
CI_LOGS = build/ci-logs
ci:
	mkdir -p $(CI_LOGS)
	$(MAKE) --no-print-directory ci-pair CI_FIRST=scan CI_SECOND=ci-quick
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory ci-pair CI_FIRST=flow-ci CI_SECOND=ci-scan-checks
	$(MAKE) early

ci-quick: model-test cases-check views-selftest bench reset-x reset-x-selftest clock-gates

ci-pair:
	$(MAKE) $(CI_SECOND) > $(CI_LOGS)/$(CI_SECOND).log 2>&1 & second=$$!; \
	$(MAKE) $(CI_FIRST); first_status=$$?; \
	wait $$second; second_status=$$?; \
	echo "== make $(CI_SECOND) (its log)"; cat $(CI_LOGS)/$(CI_SECOND).log; \
	echo "ci: make $(CI_FIRST) exited $$first_status, make $(CI_SECOND) exited $$second_status"; \
	test $$first_status -eq 0 && test $$second_status -eq 0

ci-scan-checks:
	$(MAKE) scan-shift
	$(MAKE) scan-shift-selftest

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
	$(SIGNOFF) run signoff/binner.toml -j $(MUTANTS_CORES) --only mutants,coverage --out build/signoff-mutants

# Constraints and taps on the placed database
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/binner.toml -j $(SIGNOFF_CORES) --early $(PLACED_ODB)

# Sign-off level: both outlines to GDS with their ECOs, revision B placed
# beside the base once the base's global placement exists (its floorplan
# check compares pins with the base), and the own checks of each. Then the
# sign-off command on each, one after the other with nothing beside it, the
# four-state reset check and the comparison of their abstracts. Every check
# runs, and the target fails if any failed.
#
# The sign-off runs wait for both flows because the mutants check sets one
# mutant aside only if its proof ends within a limit of CPU time, and that
# proof ran out of time with two sign-off runs and other jobs beside it (run
# record Release 1.0).
BASE_PLACE = $(BINNER_BUILD)/results/ihp-sg13g2/binner/base/3_place.odb
REVB_LOG = $(BINNER_BUILD)/revb_signoff.log
SIGNOFF_FLAGS ?= --record
signoff:
	$(MAKE) $(BASE_PLACE) REVISION=base
	rm -f $(REVB_LOG).status; failed=""; \
	{ revb_failed=""; \
	  $(MAKE) revision-signoff REVISION=revb || revb_failed="$$revb_failed revb"; \
	  echo "$$revb_failed" > $(REVB_LOG).status; } > $(REVB_LOG) 2>&1 & \
	$(MAKE) revision-signoff REVISION=base || failed="$$failed base"; \
	wait; \
	tail -n 30 $(REVB_LOG); \
	test -f $(REVB_LOG).status || failed="$$failed revb-status"; \
	failed="$$failed $$(cat $(REVB_LOG).status 2>/dev/null)"; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) signoff-run-revb || failed="$$failed signoff-run-revb"; \
	$(MAKE) reset-x || failed="$$failed reset-x"; \
	$(MAKE) compare || failed="$$failed compare"; \
	failed="$$(echo $$failed)"; \
	if [ -n "$$failed" ]; then echo "make signoff failed: $$failed"; exit 1; fi

# One outline through its ECO and its own checks
revision-signoff:
	failed=""; \
	$(MAKE) $(FINAL_RESULTS)/6_final.gds REVISION=$(REVISION) || failed="$$failed flow"; \
	for check in check-floorplan clock-report scan-shift-final abstract; do \
	  $(MAKE) $$check REVISION=$(REVISION) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(REVISION) failed:$$failed"; exit 1; fi

signoff-run:
	$(SIGNOFF) run signoff/binner.toml -j $(MUTANTS_CORES) $(SIGNOFF_FLAGS)

signoff-run-revb:
	$(SIGNOFF) run signoff/binner_revb.toml -j $(MUTANTS_CORES) $(SIGNOFF_FLAGS)

# Release: the same with sign-off's release bars, every stage built from the
# files of one commit. The run starts in an empty build folder and keeps its
# start commit there. It outlasts a machine's uptime, so the same command
# takes it up again on that build folder, and the stamps keep what is done.
# Taken up again, it goes on only while the checkout differs from the start
# commit in run records, documents and the README alone.
RELEASE_DIR = build/release
RELEASE_START = $(RELEASE_DIR)/start_commit
RELEASE_FREE = ^(runs/|doc/|README\.md$$)
release:
	@if [ -f $(RELEASE_START) ]; then \
	  start=$$(cat $(RELEASE_START)); \
	  git cat-file -e "$$start^{commit}" 2>/dev/null || { echo "release: start commit $$start is not in this checkout"; exit 1; }; \
	  changed=$$({ git diff --name-only $$start; git ls-files --others --exclude-standard; } | grep -v -E '$(RELEASE_FREE)' | sort -u); \
	  if [ -n "$$changed" ]; then \
	    echo "release: stopped, the checkout differs from start commit $$start outside runs/, doc/ and README.md:"; \
	    echo "$$changed"; exit 1; \
	  fi; \
	  echo "release: taking up the run of $$start"; \
	else \
	  if [ -n "$$(ls -A build 2>/dev/null)" ]; then echo "release: the build folder must be empty to start"; exit 1; fi; \
	  changed=$$({ git diff --name-only HEAD; git ls-files --others --exclude-standard; } | sort -u); \
	  if [ -n "$$changed" ]; then echo "release: commit these files first:"; echo "$$changed"; exit 1; fi; \
	  mkdir -p $(RELEASE_DIR); git rev-parse HEAD > $(RELEASE_START); \
	  echo "release: starting at $$(cat $(RELEASE_START))"; \
	fi
	echo "start $$(date -u +%Y-%m-%dT%H:%M:%SZ) $$(git rev-parse HEAD)" >> $(RELEASE_DIR)/runs.log
	$(MAKE) signoff SIGNOFF_FLAGS="--release --record"; status=$$?; \
	echo "end $$(date -u +%Y-%m-%dT%H:%M:%SZ) status $$status" >> $(RELEASE_DIR)/runs.log; \
	exit $$status
