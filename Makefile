# Tomar-PMR: every result is rebuilt from the committed files.

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all ci model-test cases function early early-tap early-top signoff clean

all: function

model-test:
	$(PYTHON) -m unittest discover -s model -t . -v

cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

include flow/flow.mk
include flow/top.mk
-include flow/top_route.mk
-include flow/handoff.mk
-include tests/sim.mk
-include tests/scan.mk

# constraints and taps before routing, on the placed partition and on the top's netlist
early: early-tap early-top

early-tap:
	test -f build/pmr_tap/placed.odb
	$(SIGNOFF) run signoff/pmr_tap.toml -j $(JOBS) --early build/pmr_tap/placed.odb --out build/signoff/early_pmr_tap

early-top: top-synth
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) --early build/top_synth/pmr_top.v --out build/signoff/early_pmr_top

ci: model-test function ci-flow early sky130-synth
	@echo "ci: all steps passed"

# Every level from the committed files to GDS, the sign-off command on each level, the
# project's own checks and the hand-off views. It runs for hours. The top's run reads
# the partition's verdict, so the layouts and the partition's run go first, and the top's
# run then goes side by side with the own checks. Every step runs, and the target fails
# at the end if any step failed.
SIGNOFF_BUILD := tap-gds tap-abstract-final top-gds signoff-tap
SIGNOFF_OWN := scan-sim four-state sky130-bench flat-sta targets handoff
RECORD ?= --record

signoff:
	@failed=""; \
	for step in $(SIGNOFF_BUILD); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-own || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff-tap signoff-top signoff-own

signoff-own:
	@failed=""; \
	for step in $(SIGNOFF_OWN); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-tap:
	$(SIGNOFF) run signoff/pmr_tap.toml -j $(JOBS) $(RECORD) --out build/signoff/pmr_tap

signoff-top:
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) $(RECORD) --out build/signoff/pmr_top

clean:
	rm -rf build/*
