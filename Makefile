SHELL := /bin/bash
CONFIG := signoff/quena_rcs.toml
PYTHON ?= python3

.DEFAULT_GOAL := test

include flow/flow.mk
include scripts/checks.mk

.PHONY: test ci model-test bench mutants early signoff clean

# model and bench
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

test: model-test bench

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci:
	bash scripts/ci.sh

# the whole sign-off: every stage to GDS and the hand-off views, the command,
# then the project's own checks, which run whatever the command's verdict; the
# target fails if either does. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: handoff
	@verdict=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/quena_rcs || verdict=1; \
	$(MAKE) --no-print-directory -k own-checks check-floorplan || verdict=1; \
	exit $$verdict

clean:
	rm -rf build/flow build/signoff build/platform build/platform.txt
