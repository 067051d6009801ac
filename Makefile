SHELL := /bin/bash
CONFIG := signoff/quena_rcs.toml
PYTHON ?= python3

.DEFAULT_GOAL := test

include flow/flow.mk
include scripts/checks.mk

.PHONY: test ci model-test bench mutants grant-spacing early signoff eco-frozen clean

# model and bench
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# After a grant of a class, the arbiter's copy of that class's head stays low
# for three cycles, for ports 0 and 3 with every other input free. The hold4
# task claims a fourth cycle and must fail with a trace.
GRANT_SPACING_TASKS := port0 port3 hold4

grant-spacing:
	@mkdir -p build/formal
	@failed=0; for task in $(GRANT_SPACING_TASKS); do \
	  (cd tb/formal && sby -f -d $(CURDIR)/build/formal/grant_spacing_$$task grant_spacing.sby $$task) > build/formal/grant_spacing_$$task.log 2>&1; \
	  status=$$?; grep -E 'DONE|failed assertion' build/formal/grant_spacing_$$task.log | sed "s/^/$$task: /"; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "grant spacing: $$failed of $(words $(GRANT_SPACING_TASKS)) tasks failed"; \
	[ $$failed -eq 0 ]

test: model-test bench grant-spacing

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci:
	bash scripts/ci.sh

# the whole sign-off: every stage to GDS and the hand-off views, the command,
# then the project's own checks, the views check and the hand-off timing, which
# run whatever the command's verdict; the target fails if any does.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, --release applies the
# release bars.
signoff: handoff
	@bash scripts/machine_facts.sh | tee build/handoff/machine.txt
	@verdict=0; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/quena_rcs || verdict=1; \
	$(MAKE) --no-print-directory -k own-checks check-floorplan check-views handoff-timing || verdict=1; \
	exit $$verdict

# the ECO held to the routed base layout it starts from, in a configuration
# of its own so that the release configuration stays as it is
eco-frozen:
	signoff run signoff/quena_rcs_eco.toml --only frozen --out build/signoff/eco_frozen

clean:
	rm -rf build/flow build/signoff build/platform build/platform.txt
