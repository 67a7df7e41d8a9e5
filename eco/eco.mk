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
	find $(V02_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name layout ! -name checks -exec rm -rf {} +
	mkdir -p $(V02_DIR)/build
	@printf '%s\n' $(V02_FILES) > $(V02_DIR)/files.txt
	rsync -a --files-from=$(V02_DIR)/files.txt . $(V02_DIR)/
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
		-rd picture=$(V02_LAYOUT_DIR)/routed.png -rd width=1200 -rd used=pmr_top=eco/v02_patch.txt \
		-rd "spares=pmr_top=$(V02_LAYOUT_DIR)/final.def pmr_tap=$(TAP_RESULTS)/6_final.def"

# Setup and hold of the new paths at both corners, in both modes: the OR of EVENTS to
# read data bit 5, and the version ties to bits 0 and 1, with the hold target of the
# ECO stages on the first and their transition target on every changed net. FLAT_VIEWS
# names the views.
V02_PATH_RUNS := func_slow func_fast shift_slow shift_fast

.PHONY: v02-paths v02-paths-fails

# the specification's transition limit on data nets, as the sign-off configuration gives it
NEW_PATHS_SLEW_LIMIT := 0.87

V02_PATHS_DIR ?= $(V02_DIR)/checks/paths

v02-paths: FLAT_VIEWS = $(V02_CHECKS)/flat_sta/views
v02-paths:
	@mkdir -p $(V02_PATHS_DIR); status=0; \
	$(foreach run,$(V02_PATH_RUNS),\
	    NEW_PATHS_NETS=$(V02_LAYOUT_DIR)/changed_nets.txt NEW_PATHS_SLEW_LIMIT=$(NEW_PATHS_SLEW_LIMIT) \
	    $(call flat_session,eco/new_paths.tcl,pmr_top,$(call run_head,$(run)),$(call run_corner,$(run)),$(V02_PATHS_DIR)/$(run).tsv) \
	        > $(V02_PATHS_DIR)/$(run).log 2>&1 || status=1; \
	    grep -h '^new_paths' $(V02_PATHS_DIR)/$(run).log || { echo "v02-paths: $(run) gave no result" >&2; status=1; };) \
	cat $(foreach run,$(V02_PATH_RUNS),$(V02_PATHS_DIR)/$(run).tsv) > $(V02_PATHS_DIR)/summary.tsv 2>/dev/null; \
	exit $$status

.PHONY: v02-function v02-rtl-checks

v02-function: eco-src
	$(SIGNOFF) run signoff/pmr_top_v02.toml -j $(JOBS) --only lock,design,bench,mutants,coverage,faults \
	    --out build/signoff/v02_function

# The copy has a build folder of its own, so its sky130 netlist is synthesized there first.
v02-rtl-checks: eco-src
	$(MAKE) -C $(V02_DIR) formal four-state sky130-bench TOP_CPUS=$(TOP_CPUS) TOP_THREADS=$(TOP_THREADS) \
	    SIM_CPUS=$(SIM_CPUS) SIM_JOBS=$(SIM_JOBS) FORMAL_CPUS=$(FORMAL_CPUS)

# Own checks on the patched top, each in a folder of its own under build/v02/checks, so
# that release 1.2's stay. The partition is release 1.2's. The layout checks run here,
# redirected on make's command line, and the RTL checks run in the copy. Views are taken
# from the patched top's sign-off run once it is newer than the database, and extracted
# here until then. Every step runs, and the target fails at the end if any step failed.
V02_CHECKS := $(CURDIR)/$(V02_DIR)/checks
V02_TOP_ODB := $(CURDIR)/$(V02_DIR)/layout/final.odb
V02_TOP_GDS := $(CURDIR)/$(V02_DIR)/layout/final.gds
V02_SIGNOFF := build/signoff/pmr_top_v02
V02_REGISTERS := $(V02_DIR)/rtl/axi_regs.sv
V02_VERSION := 0x02
V02_SKY130 := $(CURDIR)/$(V02_DIR)/build/sky130/pmr_top.v
V02_MAKE = $(MAKE) --no-print-directory
V02_VIEWS = FLAT_DIR=$(V02_CHECKS)/flat_sta TOP_FINAL_ODB=$(V02_TOP_ODB) TOP_SIGNOFF_OUT=$(CURDIR)/$(V02_SIGNOFF)
V02_SPARES = SPARE_DIR=$(V02_CHECKS)/spare_check SPARE_TOP_ODB=$(V02_TOP_ODB)
V02_REVISION = REVISION_ODB=$(V02_TOP_ODB) REVISION_DIR=$(V02_CHECKS)/revision_check REVISION_RTL=$(V02_REGISTERS)
V02_OWN := v02-scan-sim v02-four-state v02-sky130-bench v02-flat-sta v02-targets v02-spare-check \
	v02-spare-check-broken v02-revision-check v02-revision-check-broken v02-antenna-strict v02-handoff

.PHONY: v02-own $(V02_OWN) v02-notes

v02-own: eco-src
	@failed=""; \
	for step in $(V02_OWN); do \
	    echo "v02-own: $$step"; \
	    $(V02_MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "v02-own: failed:$$failed"; exit 1; fi; \
	echo "v02-own: every step passed"

v02-scan-sim:
	$(V02_MAKE) scan-sim SCAN_DIR=$(V02_CHECKS)/scan_sim SCAN_TOP_ODB=$(V02_TOP_ODB)

v02-four-state:
	$(V02_MAKE) -C $(V02_DIR) four-state SIM_DIR=$(V02_CHECKS)/sim_checks

v02-sky130-bench:
	$(V02_MAKE) -C $(V02_DIR) sky130-bench SIM_DIR=$(V02_CHECKS)/sim_checks

v02-flat-sta:
	$(V02_MAKE) flat-sta $(V02_VIEWS)

v02-targets:
	$(V02_MAKE) targets $(V02_VIEWS)

v02-spare-check:
	$(V02_MAKE) spare-check $(V02_SPARES)

v02-spare-check-broken:
	$(V02_MAKE) spare-check-broken $(V02_SPARES)

v02-revision-check:
	$(V02_MAKE) revision-check $(V02_REVISION)

v02-revision-check-broken:
	$(V02_MAKE) revision-check-broken $(V02_REVISION)

v02-antenna-strict:
	$(V02_MAKE) antenna-strict ANTENNA_DIR=$(V02_CHECKS)/antenna GDS_pmr_top=$(V02_TOP_GDS)

v02-handoff:
	$(V02_MAKE) -C $(V02_DIR) sky130-synth
	$(V02_MAKE) handoff $(V02_VIEWS) HANDOFF_DIR=$(V02_CHECKS)/handoff TOP_FINAL_GDS=$(V02_TOP_GDS) \
	    SKY130_NETLIST=$(V02_SKY130)

# The notes of the copy, written beside the hand-off. Their power and IR drop figures
# come from the patched top's sign-off run, so they fail until that run exists.
v02-notes:
	$(V02_MAKE) handoff-notes HANDOFF_DIR=$(V02_CHECKS)/handoff NOTES=$(V02_DIR)/doc/integration.rst \
	    NOTES_SIGNOFF=pmr_top=$(V02_SIGNOFF)


# The report must fail at targets that the layout cannot meet: 5 ns of hold and a
# transition limit of 0.2 ns, in one fast-corner session.
v02-paths-fails: FLAT_VIEWS = $(V02_CHECKS)/flat_sta/views
v02-paths-fails:
	@mkdir -p $(V02_PATHS_DIR)
	@if ECO_HOLD_TARGET=5 NEW_PATHS_NETS=$(V02_LAYOUT_DIR)/changed_nets.txt NEW_PATHS_SLEW_LIMIT=0.2 \
	    $(call flat_session,eco/new_paths.tcl,pmr_top,func,fast,$(V02_PATHS_DIR)/tight.tsv) > $(V02_PATHS_DIR)/tight.log 2>&1; then \
	    echo "v02-paths-fails: the report passed at targets that cannot be met" >&2; exit 1; \
	fi
	@grep -q '^new_paths: FAIL hold' $(V02_PATHS_DIR)/tight.log && grep -q '^new_paths: FAIL transition' $(V02_PATHS_DIR)/tight.log \
	    || { echo "v02-paths-fails: the report failed for another cause" >&2; tail -3 $(V02_PATHS_DIR)/tight.log; exit 1; }
	@grep -c '^new_paths: FAIL' $(V02_PATHS_DIR)/tight.log | sed 's/^/v02-paths-fails: the report failed, as it must, with misses: /'

# What the release run checks on the patched top besides its sign-off: the own checks,
# the new paths, the masks against release 1.2, the stage's repeatability, and the base
# and mask checks failing on broken copies. Every step runs, and the target fails at the
# end if any step failed.
V02_CHECK_STEPS := v02-own v02-formal v02-paths v02-paths-fails mask-compare mask-compare-fails base-check-fails \
	v02-layout-repeat

.PHONY: v02-checks v02-formal

# the mutant proofs on the patched copy
v02-formal:
	$(V02_MAKE) -C $(V02_DIR) formal

v02-checks:
	@failed=""; \
	for step in $(V02_CHECK_STEPS); do \
	    echo "v02-checks: $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "v02-checks: failed:$$failed"; exit 1; fi; \
	echo "v02-checks: every step passed"
