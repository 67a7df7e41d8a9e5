# Tomar-PMR: every result is rebuilt from the committed files.

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all ci model-test cases function early early-tap early-top clean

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

clean:
	rm -rf build/*
