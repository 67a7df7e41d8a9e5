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
	find $(V02_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name layout -exec rm -rf {} +
	mkdir -p $(V02_DIR)/build
	printf '%s\n' $(V02_FILES) | rsync -a --files-from=- . $(V02_DIR)/
	for patch in $(V02_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(V02_DIR) < $$patch || exit 1; \
	done
	cd $(V02_DIR) && $(PYTHON) tests/gen_cases.py > build/cases.log
	touch $@

# Own checks on the patched top, each in a folder of its own under build/v02/checks, so
# that release 1.2's stay. The partition is release 1.2's. The layout checks run here,
# redirected on make's command line, and the RTL checks run in the copy. Views are taken
# from the patched top's sign-off run once it is newer than the database, and extracted
# here until then. Every step runs, and the target fails at the end if any step failed.
# A new copy (eco-src) empties build/v02 but for build and layout, and with it these
# checks.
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
	v02-spare-check-broken v02-revision-check v02-revision-check-broken v02-antenna-strict v02-handoff \
	v02-notes v02-sources

.PHONY: v02-own $(V02_OWN) v02-sources-broken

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

# Each step's log or output must name the patched layout or the copy's sources. An
# override that stops short of its script leaves the release's path there instead. The
# copy's own make resolves the build link, so its paths are matched in full.
V02_REAL := $(realpath $(V02_DIR))
V02_ODB_NAME = $(patsubst $(CURDIR)/%,%,$(V02_TOP_ODB))
V02_GDS_NAME = $(patsubst $(CURDIR)/%,%,$(V02_TOP_GDS))
v02_comma := ,
v02_names = if grep -aqF '$(2)' $(V02_CHECKS)/$(1) 2>/dev/null; then \
	    echo "v02-sources: $(1) names $(2)"; \
	else \
	    echo "v02-sources: $(1) does not name $(2)" >&2; status=1; \
	fi;

v02-sources:
	@test -n "$(V02_REAL)" || { echo "v02-sources: no $(V02_DIR)" >&2; exit 1; }
	@status=0; \
	$(call v02_names,scan_sim/pmr_top/export.tcl,$(V02_ODB_NAME)) \
	$(call v02_names,sim_checks/four_state/bench.vvp,$(V02_REAL)/rtl/axi_regs.sv) \
	$(call v02_names,sim_checks/ihp_rtl/Vpmr_tb__verFiles.dat,$(V02_REAL)/rtl/axi_regs.sv) \
	$(call v02_names,sim_checks/sky130_netlist/Vpmr_tb__verFiles.dat,$(V02_REAL)/build/sky130/pmr_top.v) \
	$(call v02_names,flat_sta/views/pmr_top.source,$(V02_ODB_NAME)) \
	$(call v02_names,flat_sta/targets/pmr_top_fill.log,$(V02_ODB_NAME)) \
	$(call v02_names,spare_check/pmr_top.log,$(V02_ODB_NAME)) \
	$(call v02_names,revision_check/check.log,PASS version $(V02_VERSION)$(v02_comma) $(V02_REGISTERS) gives $(V02_VERSION)) \
	$(call v02_names,antenna/pmr_top.log,$(V02_GDS_NAME)) \
	$(call v02_names,handoff/MANIFEST.txt,$(V02_GDS_NAME)) \
	$(call v02_names,handoff/MANIFEST.txt,$(patsubst $(CURDIR)/%,%,$(V02_SKY130))) \
	$(call v02_names,handoff/MANIFEST.txt,$(V02_ODB_NAME)) \
	exit $$status

# The check must fail on every item in release 1.2's own folders under build/.
v02-sources-broken:
	@mkdir -p $(V02_CHECKS)
	@if $(V02_MAKE) v02-sources V02_CHECKS=$(CURDIR)/build > $(V02_CHECKS)/sources_broken.log 2>&1; then \
	    cat $(V02_CHECKS)/sources_broken.log; \
	    echo "v02-sources-broken: the check passed on release 1.2's folders" >&2; exit 1; \
	fi
	@cat $(V02_CHECKS)/sources_broken.log
	@! grep -q ' names ' $(V02_CHECKS)/sources_broken.log || \
	    { echo "v02-sources-broken: an item passed on release 1.2's folders" >&2; exit 1; }
	@echo "v02-sources-broken: every item failed on release 1.2's folders, as it must"
