# Tomar-PMR: every result is rebuilt from the committed files.

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all ci model-test cases function early check-ci signoff clean

all: function

model-test:
	$(PYTHON) -m unittest discover -s model -t . -v

cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk

ci: model-test function ci-flow
	@echo "ci: all steps passed"

clean:
	rm -rf build/*
