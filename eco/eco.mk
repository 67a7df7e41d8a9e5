# Version 0x02: STATUS bit 5 (EVENT_PENDING), made by metal and vias alone on release
# 1.2's top. The RTL, model and bench changes are patches applied to a copy of the
# project in build/v02, so that rtl/ and the flow still rebuild release 1.2. The copy's
# own make targets (top-synth, formal, four-state, sky130-bench) run there unchanged,
# on a build folder of its own.

V02_DIR := build/v02
V02_PATCHES := eco/rtl.patch eco/design.patch $(wildcard eco/model.patch eco/bench.patch)
V02_FILES := $(shell git ls-files --cached --others --exclude-standard 2>/dev/null | grep -v '^build')

.PHONY: eco-src

eco-src: $(V02_DIR)/source.done

# The vectors come from the patched model, since the committed ones expect version 0x01.
$(V02_DIR)/source.done: $(V02_FILES)
	@test -n "$(V02_FILES)" || { echo "eco-src: no file list from git" >&2; exit 1; }
	mkdir -p $(V02_DIR)
	find $(V02_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name layout -exec rm -rf {} +
	mkdir -p $(V02_DIR)/build
	printf '%s\n' $(V02_FILES) | rsync -a --files-from=- . $(V02_DIR)/
	for patch in $(V02_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(V02_DIR) < $$patch || exit 1; \
	done
	cd $(V02_DIR) && $(PYTHON) tests/gen_cases.py > build/cases.log
	touch $@

.PHONY: v02-synth

# the patched RTL's synthesis, which the patched top's netlist is proved against, and
# its sky130 reference
v02-synth: eco-src
	$(MAKE) --no-print-directory -C $(V02_DIR) top-synth sky130-synth

.PHONY: v02-ci

# in CI: the patched copy's lock, design and bench
v02-ci: eco-src
	$(SIGNOFF) run signoff/pmr_top_v02.toml -j $(JOBS) --only lock,design,bench --out build/signoff/v02_ci

# The patch list applied to release 1.2's final top database: the patched database, its
# DEF and the nets whose connections changed, whose old wiring is removed.
V02_START ?= $(CURDIR)/build/pmr_top/final.odb
V02_LAYOUT_DIR ?= $(CURDIR)/$(V02_DIR)/layout
V02_CPUS ?= 0-3
V02_THREADS ?= 4
V02_PATCH_OPENROAD = taskset -c $(V02_CPUS) openroad -exit -no_init -threads $(V02_THREADS)

.PHONY: v02-patch

v02-patch:
	@test -f $(V02_START) || { echo "v02-patch: no database $(V02_START)" >&2; exit 1; }
	rm -rf $(V02_LAYOUT_DIR) && mkdir -p $(V02_LAYOUT_DIR)
	V02_START=$(V02_START) V02_LAYOUT_DIR=$(V02_LAYOUT_DIR) V02_PATCH=eco/v02_patch.txt \
	    $(V02_PATCH_OPENROAD) -log $(V02_LAYOUT_DIR)/patch.log eco/apply_patch.tcl > /dev/null
	@grep -h 'FLW-098' $(V02_LAYOUT_DIR)/patch.log

.PHONY: v02-picture

# the patched top's metals, both levels' spare groups in red and the used spares in yellow
v02-picture:
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(V02_LAYOUT_DIR)/final.gds \
		-rd picture=$(V02_LAYOUT_DIR)/routed.png -rd width=1200 -rd used=eco/v02_patch.txt \
		-rd "spares=pmr_top=$(V02_LAYOUT_DIR)/final.def pmr_tap=$(TAP_RESULTS)/6_final.def"

# Setup and hold of the new paths at both corners, in both modes: the OR of EVENTS to
# read data bit 5, and the version ties to bits 0 and 1. FLAT_VIEWS names the views.
V02_PATH_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: v02-paths

v02-paths:
	@mkdir -p $(V02_DIR)/checks/paths; status=0; \
	$(foreach run,$(V02_PATH_RUNS),\
	    $(call flat_session,eco/new_paths.tcl,pmr_top,$(call run_head,$(run)),$(call run_corner,$(run)),$(V02_DIR)/checks/paths/$(run).tsv) \
	        > $(V02_DIR)/checks/paths/$(run).log 2>&1 || status=1; \
	    grep -h '^new_paths' $(V02_DIR)/checks/paths/$(run).log || { echo "v02-paths: $(run) gave no result" >&2; status=1; };) \
	cat $(foreach run,$(V02_PATH_RUNS),$(V02_DIR)/checks/paths/$(run).tsv) > $(V02_DIR)/checks/paths/summary.tsv 2>/dev/null; \
	exit $$status

.PHONY: v02-function v02-rtl-checks

v02-function: eco-src
	$(SIGNOFF) run signoff/pmr_top_v02.toml -j $(JOBS) --only lock,design,bench,mutants,coverage,faults \
	    --out build/signoff/v02_function

# The copy has a build folder of its own, so its sky130 netlist is synthesized there first.
v02-rtl-checks: eco-src
	$(MAKE) -C $(V02_DIR) formal four-state sky130-bench TOP_CPUS=$(TOP_CPUS) TOP_THREADS=$(TOP_THREADS) \
	    SIM_CPUS=$(SIM_CPUS) SIM_JOBS=$(SIM_JOBS) FORMAL_CPUS=$(FORMAL_CPUS)
