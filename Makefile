# Tomar-PMR: every result is rebuilt from the committed files.

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR := /tmp

.PHONY: all ci model-test cases function tap-function early early-tap early-top signoff repeat-check clean

all: function

model-test:
	$(PYTHON) -m unittest discover -s model -t . -v

cases:
	$(PYTHON) tests/gen_cases.py

function:
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# the partition's benches: the top's bench where the partition stands, and its own,
# which the sign-off command runs under coverage
tap-function:
	$(SIGNOFF) run signoff/pmr_tap.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/tap_function

include flow/flow.mk
include flow/top.mk
-include flow/top_route.mk
-include flow/handoff.mk
-include flow/antenna.mk
-include tests/sim.mk
-include tests/scan.mk
-include tests/formal.mk
-include flow/eco.mk
-include flow/spares.mk

# constraints and taps before routing, on the placed partition and on the top's netlist
early: early-tap early-top

early-tap:
	test -f build/pmr_tap/placed.odb
	$(SIGNOFF) run signoff/pmr_tap.toml -j $(JOBS) --early build/pmr_tap/placed.odb --out build/signoff/early_pmr_tap

early-top: top-synth
	$(SIGNOFF) run signoff/pmr_top.toml -j $(JOBS) --early build/top_synth/pmr_top.v --out build/signoff/early_pmr_top

ci: model-test function tap-function formal ci-flow early sky130-synth
	@echo "ci: all steps passed"

# Every level from the committed files to GDS, the sign-off command on each level, the
# project's own checks and the hand-off views. It runs for hours. The top's run reads
# the partition's verdict, so the layouts and the partition's run go first, and the top's
# run then goes side by side with the own checks. Every step runs, and the target fails
# at the end if any step failed.
# Each level's ECO stage runs on its routed database and leaves it unchanged when the
# flow's own extraction finds no violation. In an earlier run a partition ECO that did
# repair left 44 clock nets with a non-default rule open, which sign-off's routing and
# LVS checks found and the router had not reported.
# The integration notes are written last, from the hand-off, since their power figures
# come from the top's sign-off run.
SIGNOFF_BUILD := tap-gds tap-eco tap-eco-install tap-abstract-final top-gds top-eco top-eco-install signoff-tap
SIGNOFF_OWN := scan-sim four-state sky130-bench flat-sta clock-transition targets spare-check revision-check handoff
RECORD ?= --record

# A layout repeats only at the thread counts that made it, so the release's are fixed.
RELEASE_THREADS := TOP_CPUS=0-11 TOP_THREADS=12 TOP_ROUTE_CPUS=0-11 TOP_ROUTE_THREADS=12 FLOW_CORES=10

signoff:
	@failed=""; \
	for step in $(SIGNOFF_BUILD); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step $(RELEASE_THREADS) || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory -k -j 3 signoff-top signoff-own antenna-strict || failed="$$failed checks"; \
	echo "signoff: handoff-notes"; \
	$(MAKE) --no-print-directory handoff-notes || failed="$$failed handoff-notes"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff-tap signoff-top signoff-own tap-eco-install top-eco-install

# An ECO that routed takes the place of its level's routed database, which is kept
# beside it, so that the views, sign-off and hand-off all read the repaired layout.
tap-eco-install:
	@if [ -f $(TAP_ECO_RESULTS)/5_route.odb ] && [ $(TAP_ECO_DIR)/final.odb -nt $(TAP_RESULTS)/6_final.odb ]; then \
	    for kind in odb sdc spef v def gds; do \
	        cp -p $(TAP_RESULTS)/6_final.$$kind $(TAP_RESULTS)/6_routed.$$kind && \
	        cp $(TAP_ECO_RESULTS)/6_final.$$kind $(TAP_RESULTS)/6_final.$$kind || exit 1; \
	    done; \
	    cp $(TAP_RESULTS)/6_final.odb build/pmr_tap/final.odb && cp $(TAP_RESULTS)/6_final.gds build/pmr_tap/final.gds && \
	    echo "tap-eco-install: the ECO's layout replaces the routed one, kept as 6_routed.*"; \
	else \
	    echo "tap-eco-install: nothing to install, the routed layout stands"; \
	fi

top-eco-install:
	@if [ -f $(TOP_ECO_DIR)/finish/final.def ] && [ $(TOP_ECO_DIR)/final.odb -nt $(TOP_RESULT_DIR)/final.odb ]; then \
	    cp -p $(TOP_RESULT_DIR)/final.odb $(TOP_RESULT_DIR)/routed.odb && \
	    cp -p $(TOP_RESULT_DIR)/final.gds $(TOP_RESULT_DIR)/routed.gds && \
	    cp $(TOP_ECO_DIR)/finish/final.def $(TOP_ECO_DIR)/finish/final.v $(TOP_FINAL_DIR)/ && \
	    cp $(TOP_ECO_DIR)/final.odb $(TOP_RESULT_DIR)/final.odb && \
	    cp $(TOP_ECO_DIR)/final.gds $(TOP_RESULT_DIR)/final.gds && \
	    echo "top-eco-install: the ECO's layout replaces the routed one, kept as routed.*"; \
	else \
	    echo "top-eco-install: nothing to install, the routed layout stands"; \
	fi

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

# two builds of one commit, stage by stage by content: REPEAT_WITH is the other build
# folder, and REPEAT_LEVEL=pmr_top leaves out a partition that both share
repeat-check:
	@test -n "$(REPEAT_WITH)" || { echo "repeat-check: give REPEAT_WITH=FOLDER" >&2; exit 1; }
	$(PYTHON) scripts/compare_builds.py build $(REPEAT_WITH) $(if $(REPEAT_LEVEL),--level $(REPEAT_LEVEL))

clean:
	rm -rf build/*
