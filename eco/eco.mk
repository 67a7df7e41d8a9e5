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
	find $(V02_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	mkdir -p $(V02_DIR)/build
	printf '%s\n' $(V02_FILES) | rsync -a --files-from=- . $(V02_DIR)/
	for patch in $(V02_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(V02_DIR) < $$patch || exit 1; \
	done
	cd $(V02_DIR) && $(PYTHON) tests/gen_cases.py > build/cases.log
	touch $@

.PHONY: v02-function v02-rtl-checks

v02-function: eco-src
	$(SIGNOFF) run signoff/pmr_top_v02.toml -j $(JOBS) --only lock,design,bench,mutants,coverage,faults \
	    --out build/signoff/v02_function

# The copy has a build folder of its own, so its sky130 netlist is synthesized there first.
v02-rtl-checks: eco-src
	$(MAKE) -C $(V02_DIR) formal four-state sky130-bench TOP_CPUS=$(TOP_CPUS) TOP_THREADS=$(TOP_THREADS) \
	    SIM_CPUS=$(SIM_CPUS) SIM_JOBS=$(SIM_JOBS) FORMAL_CPUS=$(FORMAL_CPUS)
