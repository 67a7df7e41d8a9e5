HANDOFF_CPUS ?= 10-11
HANDOFF_THREADS ?= 2
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_STA = $(HANDOFF_PIN) sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_OPENROAD = $(HANDOFF_PIN) openroad -exit -no_init -threads $(HANDOFF_THREADS)

FLAT_DIR := $(CURDIR)/build/flat_sta
HANDOFF_DIR := $(CURDIR)/build/handoff
VIEWS_DIR := $(FLAT_DIR)/views

# final databases
TAP_FINAL_ODB ?= $(TAP_RESULTS)/6_final.odb
TAP_FINAL_GDS ?= $(TAP_RESULTS)/6_final.gds
TAP_FINAL_LEF ?= $(TAP_RESULTS)/pmr_tap.lef
TAP_FINAL_LIB_SLOW ?= $(TAP_RESULTS)/pmr_tap_slow.lib
TAP_FINAL_LIB_FAST ?= $(TAP_RESULTS)/pmr_tap_fast.lib
TAP_FINAL_LIB_TYP ?= $(TAP_RESULTS)/pmr_tap_typ.lib
TOP_FINAL_ODB ?= $(CURDIR)/build/pmr_top/final.odb
TOP_FINAL_GDS ?= $(CURDIR)/build/pmr_top/final.gds

# Whole sign-off runs. Their netlist and parasitics are taken when they are newer than
# the database, and otherwise the same views are written here.
TAP_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/pmr_tap
TOP_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/pmr_top

# extract, or estimate on a placed database while no routed one exists
TAP_PARASITICS ?= extract
TOP_PARASITICS ?= extract
VIEWS_RULES ?= $(TOP_PLATFORM)/IHP_rcx_patterns.rules
VIEWS_TECH_LEF ?= $(TOP_PLATFORM)/lef/sg13g2_tech.lef

# corners
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
TYP_CORNER := typ_1p20V_25C
FLAT_LIBERTY_slow := $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_$(SLOW_CORNER).lib)
FLAT_LIBERTY_fast := $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
FLAT_LIBERTY_typ := $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(TYP_CORNER).lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_$(TYP_CORNER).lib)

.PHONY: views flat-sta clock-report clock-transition targets handoff

# netlist and parasitics of a level: $(call level_views,NAME,DATABASE,SIGNOFF_OUT,PARASITICS)
# The IHP extraction rules are nominal, and the typical file keeps them. The slow and fast
# files scale the capacitance by the spread of the kit's other rule sets, 1.12 and 0.88,
# as the sign-off command does.
define level_views
	@test -f $(2) || { echo "views: no database $(2)" >&2; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1)_slow.spef $(VIEWS_DIR)/$(1)_typ.spef $(VIEWS_DIR)/$(1)_fast.spef
	@if [ "$(4)" = extract ] && [ -f $(3)/layout/final.v ] && \
	    [ $(3)/parasitics/$(SLOW_CORNER).spef -nt $(2) ] && [ $(3)/parasitics/$(FAST_CORNER).spef -nt $(2) ] && \
	    [ $(3)/parasitics/$(TYP_CORNER).spef -nt $(2) ]; then \
	    cp $(3)/layout/final.v $(VIEWS_DIR)/$(1).v && \
	    cp $(3)/parasitics/$(SLOW_CORNER).spef $(VIEWS_DIR)/$(1)_slow.spef && \
	    cp $(3)/parasitics/$(TYP_CORNER).spef $(VIEWS_DIR)/$(1)_typ.spef && \
	    cp $(3)/parasitics/$(FAST_CORNER).spef $(VIEWS_DIR)/$(1)_fast.spef && \
	    echo "$(1): netlist and parasitics of the sign-off run $(3), from $$(sed -n 's/^set ::so::odb "\(.*\)"$$/\1/p' $(3)/layout/export.tcl)" \
	        > $(VIEWS_DIR)/$(1).source; \
	else \
	    VIEWS_ODB=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(4) VIEWS_RULES=$(VIEWS_RULES) \
	        VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) FLOW_HOME=$(FLOW_HOME) \
	        $(HANDOFF_OPENROAD) -log $(VIEWS_DIR)/$(1).log scripts/final_views.tcl > /dev/null && \
	    if [ "$(4)" = extract ]; then \
	        sed -e 's/^\*DIVIDER \//*DIVIDER |/' -e 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' \
	            $(VIEWS_DIR)/$(1).raw.spef > $(VIEWS_DIR)/$(1)_slow.spef && \
	        sed -e 's/^\*DIVIDER \//*DIVIDER |/' \
	            $(VIEWS_DIR)/$(1).raw.spef > $(VIEWS_DIR)/$(1)_typ.spef && \
	        sed -e 's/^\*DIVIDER \//*DIVIDER |/' -e 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' \
	            $(VIEWS_DIR)/$(1).raw.spef > $(VIEWS_DIR)/$(1)_fast.spef; \
	    else \
	        cp $(VIEWS_DIR)/$(1).raw.spef $(VIEWS_DIR)/$(1)_slow.spef && \
	        cp $(VIEWS_DIR)/$(1).raw.spef $(VIEWS_DIR)/$(1)_typ.spef && \
	        cp $(VIEWS_DIR)/$(1).raw.spef $(VIEWS_DIR)/$(1)_fast.spef; \
	    fi && \
	    rm $(VIEWS_DIR)/$(1).raw.spef && \
	    echo "$(1): netlist and $(if $(filter estimate,$(4)),estimated,extracted) parasitics of $(2)" > $(VIEWS_DIR)/$(1).source; \
	fi
	@cat $(VIEWS_DIR)/$(1).source
endef

views:
	$(call level_views,pmr_tap,$(TAP_FINAL_ODB),$(TAP_SIGNOFF_OUT),$(TAP_PARASITICS))
	$(call level_views,pmr_top,$(TOP_FINAL_ODB),$(TOP_SIGNOFF_OUT),$(TOP_PARASITICS))

# one timer session: $(call flat_session,SCRIPT,LEVEL,MODE,CORNER,OUT)
flat_session = FLAT_LEVEL=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(5) \
	FLAT_LIBERTY="$(FLAT_LIBERTY_$(4))" \
	FLAT_NETLISTS="$(FLAT_VIEWS)/pmr_tap.v $(if $(filter pmr_top,$(2)),$(FLAT_VIEWS)/pmr_top.v)" \
	FLAT_SPEF="$(FLAT_VIEWS)/$(2)_$(4).spef $(if $(filter pmr_top,$(2)),$(FLAT_VIEWS)/pmr_tap_$(4).spef)" \
	FLAT_SDC=$(if $(filter pmr_top,$(2)),$(FLAT_SDC),$(FLAT_TAP_SDC)) \
	$(HANDOFF_STA) $(1)

# run names end in the corner: func_slow, pmr_tap_fast
run_corner = $(lastword $(subst _, ,$(1)))
run_head = $(patsubst %_$(call run_corner,$(1)),%,$(1))

# Flat timing of the top with its four partition copies, one session a mode and corner.
# Port budgets count from the mean of the top's own registers, as in sign-off.
FLAT_VIEWS ?= $(VIEWS_DIR)
FLAT_SDC ?= $(CURDIR)/constraints/pmr_top.sdc
FLAT_TAP_SDC ?= $(CURDIR)/constraints/pmr_tap.sdc
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

flat_run = rm -rf $(FLAT_DIR)/$(1) && mkdir -p $(FLAT_DIR)/$(1) && \
	{ $(call flat_session,scripts/flat_sta.tcl,pmr_top,$(call run_head,$(1)),$(call run_corner,$(1)),$(FLAT_DIR)/$(1)) \
	    > $(FLAT_DIR)/$(1)/sta.log 2>&1 || status=1; } && \
	grep -h '^flat_sta\|: missing ' $(FLAT_DIR)/$(1)/sta.log; \
	test -f $(FLAT_DIR)/$(1)/summary.txt || \
	    printf '%s\t%s\tdid not finish\n' $(call run_head,$(1)) $(call run_corner,$(1)) > $(FLAT_DIR)/$(1)/summary.txt;

flat-sta: views
	@status=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run))) \
	{ printf 'mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\tinto_setup\tout_setup\tinto_hold\tout_hold\tunconstrained\tunlinked\tunannotated\tverdict\n'; \
	  cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt); } > $(FLAT_DIR)/summary.txt; \
	cat $(VIEWS_DIR)/*.source; \
	column -t -s '	' $(FLAT_DIR)/summary.txt; \
	exit $$status

# clock arrivals at the registers: the partition alone, then the top flat
CLOCK_RUNS := pmr_tap_slow pmr_tap_fast pmr_top_slow pmr_top_fast

# gated trees of the top delayed on purpose, as the tree and global route stages list them
TOP_TREE_OFFSETS ?= $(TOP_CTS_DIR)/tree_offsets.tsv $(TOP_ROUTE_DIR)/tree_offsets.tsv

clock_run = rm -f $(FLAT_DIR)/clock/$(1).tsv && \
	{ FLAT_TREE_OFFSETS="$(if $(filter pmr_top,$(call run_head,$(1))),$(TOP_TREE_OFFSETS))" \
	    $(call flat_session,scripts/clock_report.tcl,$(call run_head,$(1)),func,$(call run_corner,$(1)),$(FLAT_DIR)/clock/$(1).tsv) \
	    > $(FLAT_DIR)/clock/$(1).log 2>&1 || status=1; } && \
	grep -h '^$(call run_head,$(1)) func ' $(FLAT_DIR)/clock/$(1).log; \
	test -s $(FLAT_DIR)/clock/$(1).tsv || { echo "clock-report: $(1) did not finish" >&2; status=1; };

clock-report: views
	@status=0; mkdir -p $(FLAT_DIR)/clock; \
	$(foreach run,$(CLOCK_RUNS),$(call clock_run,$(run))) \
	{ printf 'level\tregisters\tclock\tcorner\tcount\tmin\tmax\tmean\tspread\tp5\tp95\toffset\tlimit\tverdict\n'; \
	  cat $(foreach run,$(CLOCK_RUNS),$(FLAT_DIR)/clock/$(run).tsv) 2>/dev/null; } > $(FLAT_DIR)/clock/summary.txt; \
	column -t -s '	' $(FLAT_DIR)/clock/summary.txt; \
	exit $$status

# Transition at every clock pin against the SDC's clock-path limit: the partition alone
# with the SDC's driving cell on its clock port, and the top flat with its partition
# copies, in both modes at the three corners
TRANSITION_DIR := $(FLAT_DIR)/clock_transition
TRANSITION_RUNS := $(foreach level,pmr_tap pmr_top,$(foreach mode,func shift,\
	$(foreach corner,slow typ fast,$(level)-$(mode)-$(corner))))
run_part = $(word $(2),$(subst -, ,$(1)))

transition_run = rm -f $(TRANSITION_DIR)/$(1).tsv && \
	{ $(call flat_session,scripts/clock_transition.tcl,$(call run_part,$(1),1),$(call run_part,$(1),2),$(call run_part,$(1),3),$(TRANSITION_DIR)/$(1).tsv) \
	    > $(TRANSITION_DIR)/$(1).log 2>&1 || status=1; } && \
	grep -h '^clock_transition \|^clock_entry \|^$(subst -, ,$(1)):' $(TRANSITION_DIR)/$(1).log; \
	test -s $(TRANSITION_DIR)/$(1).tsv || { echo "clock-transition: $(1) did not finish" >&2; status=1; };

clock-transition: views
	@status=0; mkdir -p $(TRANSITION_DIR); \
	$(foreach run,$(TRANSITION_RUNS),$(call transition_run,$(run))) \
	{ printf 'level\tmode\tcorner\tclock_pins\tworst_ns\tworst_pin\tlimit_ns\tover\tverdict\n'; \
	  cat $(foreach run,$(TRANSITION_RUNS),$(TRANSITION_DIR)/$(run).tsv) 2>/dev/null; } > $(TRANSITION_DIR)/summary.txt; \
	column -t -s '	' $(TRANSITION_DIR)/summary.txt; \
	exit $$status

# Floorplan and scan targets on the final databases, the top's starting utilization on
# its floorplan, and the partition's on its placed database. Routing fills the rows,
# and the checks count every core cell, so each runs on a copy without fill. The partition's check reads its settings from the
# flow's environment, run here in a work folder of its own.
TARGETS_DIR := $(FLAT_DIR)/targets
TAP_PLACED_ODB ?= $(CURDIR)/build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/3_place.odb
TOP_PLACED_ODB ?= $(CURDIR)/build/top_place/placed.odb
TOP_STARTING_ODB ?= $(CURDIR)/build/top_floorplan/floorplan.odb
TAP_CHECK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/pmr_tap/route.mk WORK_HOME=$(TARGETS_DIR)/orfs NUM_CORES=$(HANDOFF_THREADS)

targets:
	@status=0; mkdir -p $(TARGETS_DIR); \
	for odb in $(TAP_FINAL_ODB) $(TOP_FINAL_ODB); do \
	    test -f $$odb || { echo "targets: no database $$odb" >&2; exit 1; }; \
	done; \
	FILL_FROM=$(TAP_FINAL_ODB) FILL_TO=$(TARGETS_DIR)/pmr_tap.odb \
	    $(HANDOFF_OPENROAD) -log $(TARGETS_DIR)/pmr_tap_fill.log scripts/remove_fill.tcl > /dev/null || status=1; \
	CHECK_ODB=$(TAP_PLACED_ODB) $(HANDOFF_PIN) $(TAP_CHECK_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_tap_floorplan.tcl RUN_LOG_NAME_STEM=check_tap_placed \
	    > $(TARGETS_DIR)/check_tap_placed.log 2>&1 || status=1; \
	grep -h '^utilization\|^FAIL' $(TARGETS_DIR)/check_tap_placed.log; \
	CHECK_ROUTED=1 CHECK_ODB=$(TARGETS_DIR)/pmr_tap.odb $(HANDOFF_PIN) $(TAP_CHECK_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_tap_floorplan.tcl RUN_LOG_NAME_STEM=check_tap_floorplan \
	    > $(TARGETS_DIR)/check_tap_floorplan.log 2>&1 || status=1; \
	grep -h '^utilization\|^macro\|^pins\|^scan\|^FAIL\|^check_tap' $(TARGETS_DIR)/check_tap_floorplan.log; \
	FILL_FROM=$(TOP_FINAL_ODB) FILL_TO=$(TARGETS_DIR)/pmr_top.odb \
	    $(HANDOFF_OPENROAD) -log $(TARGETS_DIR)/pmr_top_fill.log scripts/remove_fill.tcl > /dev/null || status=1; \
	CHECK_ODB=$(TOP_STARTING_ODB) $(HANDOFF_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TARGETS_DIR)/check_top_starting.log 2>&1 || status=1; \
	grep -h '^PASS fence_utilization\|^FAIL' $(TARGETS_DIR)/check_top_starting.log; \
	CHECK_PLACED=1 CHECK_ODB=$(TOP_PLACED_ODB) $(HANDOFF_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TARGETS_DIR)/check_top_placed.log 2>&1 || status=1; \
	grep -h '^INFO fence_utilization\|^FAIL' $(TARGETS_DIR)/check_top_placed.log; \
	CHECK_ROUTED=1 CHECK_ODB=$(TARGETS_DIR)/pmr_top.odb $(HANDOFF_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TARGETS_DIR)/check_top_floorplan.log 2>&1 || status=1; \
	grep -h '^PASS\|^FAIL\|^check_top' $(TARGETS_DIR)/check_top_floorplan.log; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	grep -h '^remove_fill' $(TARGETS_DIR)/*_fill.log; \
	test $$status = 0 && echo "targets: every check passed" || echo "targets: a check failed" >&2; \
	exit $$status

# Views for integration, both levels. The partition's LEF and Liberty are its flow's
# abstract of the final database, the views that the top was built with. The top's are
# written here, its Liberty from the flat design. Each Liberty view is written in a
# session of its own, since with several corners loaded the fast view took the slow
# corner's delays.
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
SKY130_NETLIST ?= $(SKY130_DIR)/$(SKY130_TOP).v
HANDOFF_TAP_LIB_slow = $(TAP_FINAL_LIB_SLOW)
HANDOFF_TAP_LIB_typ = $(TAP_FINAL_LIB_TYP)
HANDOFF_TAP_LIB_fast = $(TAP_FINAL_LIB_FAST)
HANDOFF_SOURCES = $(TAP_FINAL_ODB) $(TAP_FINAL_GDS) $(TAP_FINAL_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TAP_LIB_$(corner))) \
	$(TOP_FINAL_ODB) $(TOP_FINAL_GDS) $(SKY130_NETLIST) \
	$(foreach level,pmr_tap pmr_top,$(FLAT_VIEWS)/$(level).v $(FLAT_VIEWS)/$(level).source \
	    $(foreach corner,$(HANDOFF_CORNERS),$(FLAT_VIEWS)/$(level)_$(corner).spef))

# $(call handoff_record,FILE,TARGET,SOURCE)
handoff_record = printf '%s\t%s\t%s\n' "$(1)" "$(2)" "$(patsubst $(CURDIR)/%,%,$(3))" >> $(HANDOFF_DIR)/sources.txt

# $(call handoff_copy,FROM,FILE,TARGET)
handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && $(call handoff_record,$(2),$(3),$(1))

# a netlist or parasitics of make views, with the run and database that its record names
# $(call handoff_view,FROM,FILE,LEVEL)
handoff_view = cp $(1) $(HANDOFF_DIR)/$(2) && \
	$(call handoff_record,$(2),make views,$$(sed -e 's|$(CURDIR)/||g' -e 's/^[^:]*: //' $(FLAT_VIEWS)/$(3).source))

# $(call handoff_model,CORNER): the top's Liberty view from the flat design
handoff_model = $(call flat_session,scripts/timing_views.tcl,pmr_top,func,$(1),$(HANDOFF_DIR)/pmr_top/pmr_top_$(1).lib) \
	> $(HANDOFF_DIR)/logs/pmr_top_$(1)_lib.log 2>&1 && \
	grep -q '^timing_views: .* written$$' $(HANDOFF_DIR)/logs/pmr_top_$(1)_lib.log && \
	grep -q '^library' $(HANDOFF_DIR)/pmr_top/pmr_top_$(1).lib

# One timer session on the level alone, the partition by its delivered Liberty view.
# $(call handoff_sdc,TASK,LEVEL,MODE,CORNER,SDC)
handoff_sdc = HANDOFF_TASK=$(1) HANDOFF_LEVEL=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
	HANDOFF_LIBERTY="$(FLAT_LIBERTY_$(4)) $(if $(filter pmr_top,$(2)),$(HANDOFF_DIR)/pmr_tap/pmr_tap_$(4).lib)" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(2)/$(2)_$(4).spef HANDOFF_SDC=$(5) \
	HANDOFF_OUT=$(HANDOFF_DIR)/$(2)/$(2)_$(3)_$(4).sdc HANDOFF_SLACKS=$(HANDOFF_DIR)/reports/$(2)_$(3)_$(4).slacks \
	$(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(2)_$(3)_$(4)_$(1).log 2>&1

# The delivered SDC holds numbers where the project's SDC asks for the mean register
# arrival. It is read back on the delivered netlist and parasitics, and every port's
# slacks must match those of the project's SDC. A check that does not report PASS fails.
handoff_constraints = \
	$(call handoff_sdc,resolve,$(1),$(2),$(3),$(CURDIR)/constraints/$(1).sdc); \
	if grep -q '^handoff_sdc: .* resolved$$' $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3)_resolve.log; then \
	    $(call handoff_record,$(1)/$(1)_$(2)_$(3).sdc,make handoff (scripts/handoff_sdc.tcl),constraints/$(1).sdc in $(2) mode at $(3)); \
	    $(call handoff_sdc,check,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc); \
	fi; \
	grep -q '^handoff_sdc: .*: PASS, ' $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3)_check.log 2>/dev/null || status=1; \
	cat $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3)_resolve.log $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3)_check.log 2>/dev/null | \
	    grep '^handoff_sdc\|^Error' || echo "handoff_sdc: $(1) $(2) $(3): no result";

# pins, pin groups and obstructions of a level's routed database
handoff_pins = PINS_ODB=$(2) PINS_OUT=$(HANDOFF_DIR)/$(1)/$(1)_pins.tsv \
	PINS_SUMMARY=$(HANDOFF_DIR)/reports/$(1)_pin_groups.tsv PINS_KEEPOUT=$(HANDOFF_DIR)/reports/$(1)_obstructions.tsv \
	$(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/$(1)_pins.log scripts/block_pins.tcl > /dev/null && \
	grep -q '^block_pins: ' $(HANDOFF_DIR)/logs/$(1)_pins.log && \
	$(call handoff_record,$(1)/$(1)_pins.tsv,make handoff (scripts/block_pins.tcl),$(2))

handoff: views
	@for source in $(HANDOFF_SOURCES); do \
	    test -f $$source || { echo "handoff: no $$source" >&2; exit 1; }; \
	done
	@for view in $(TAP_FINAL_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TAP_LIB_$(corner))); do \
	    test $$view -nt $(TAP_FINAL_ODB) || { echo "handoff: $$view is older than $(TAP_FINAL_ODB)" >&2; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/pmr_tap $(HANDOFF_DIR)/pmr_top $(HANDOFF_DIR)/sky130 \
	    $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports
	@status=0; \
	$(call handoff_copy,$(TAP_FINAL_GDS),pmr_tap/pmr_tap.gds,make tap-gds) && \
	$(call handoff_copy,$(TAP_FINAL_LEF),pmr_tap/pmr_tap.lef,make tap-abstract-final) && \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_copy,$(HANDOFF_TAP_LIB_$(corner)),pmr_tap/pmr_tap_$(corner).lib,make tap-abstract-final) &&) \
	$(call handoff_copy,$(TOP_FINAL_GDS),pmr_top/pmr_top.gds,make top-gds) && \
	$(foreach level,pmr_tap pmr_top,\
	    $(call handoff_view,$(FLAT_VIEWS)/$(level).v,$(level)/$(level).v,$(level)) && \
	    $(foreach corner,$(HANDOFF_CORNERS),\
	        $(call handoff_view,$(FLAT_VIEWS)/$(level)_$(corner).spef,$(level)/$(level)_$(corner).spef,$(level)) &&)) \
	$(call handoff_copy,$(SKY130_NETLIST),sky130/pmr_top.v,make sky130-synth) || status=1; \
	LEF_ODB=$(TOP_FINAL_ODB) LEF_OUT=$(HANDOFF_DIR)/pmr_top/pmr_top.lef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/pmr_top_lef.log scripts/abstract_lef.tcl > /dev/null && \
	    grep -q '^END LIBRARY' $(HANDOFF_DIR)/pmr_top/pmr_top.lef && \
	    $(call handoff_record,pmr_top/pmr_top.lef,make handoff (scripts/abstract_lef.tcl),$(TOP_FINAL_ODB)) || status=1; \
	grep -h '^abstract_lef' $(HANDOFF_DIR)/logs/pmr_top_lef.log; \
	$(foreach corner,$(HANDOFF_CORNERS),\
	    { $(call handoff_model,$(corner)) && \
	      $(call handoff_record,pmr_top/pmr_top_$(corner).lib,make handoff (scripts/timing_views.tcl),flat pmr_top.v with pmr_tap.v and their $(corner) parasitics); } || status=1;) \
	{ $(call handoff_pins,pmr_tap,$(TAP_FINAL_ODB)) && $(call handoff_pins,pmr_top,$(TOP_FINAL_ODB)); } || status=1; \
	grep -h '^block_pins' $(HANDOFF_DIR)/logs/*_pins.log; \
	$(foreach level,pmr_tap pmr_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_constraints,$(level),$(mode),$(corner))))) \
	changed=$$(git --no-optional-locks status --porcelain | sed 's/^ *//' | paste -sd, - | sed 's/,/, /g'); \
	{ printf 'commit\t%s\n' "$$(git rev-parse HEAD)"; \
	  printf 'tree\t%s\n' "$${changed:-clean}"; \
	  printf 'run\tmake handoff, %s\n' "$$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  sed 's/^/views\t/' $(FLAT_VIEWS)/pmr_tap.source $(FLAT_VIEWS)/pmr_top.source; \
	  printf 'result\t%s\n' "$$(test $$status = 0 && echo 'every view written, every SDC checked' || echo 'a step failed, see logs/')"; \
	  printf '\nfile\tsha256\ttarget\tsource\n'; \
	  while IFS='	' read -r file target source; do \
	      printf '%s\t%s\t%s\t%s\n' "$$file" "$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1)" "$$target" "$$source"; \
	  done < $(HANDOFF_DIR)/sources.txt; } > $(HANDOFF_DIR)/MANIFEST.txt; \
	rm $(HANDOFF_DIR)/sources.txt; \
	cat $(HANDOFF_DIR)/MANIFEST.txt; \
	test $$status = 0 && echo "handoff: every view written and every SDC checked" || echo "handoff: a step failed" >&2; \
	exit $$status

# The integration notes carry the views' figures in generated blocks, written from
# build/handoff/ and the sign-off runs that its manifest names.
NOTES ?= doc/integration.rst
# NOTES_SIGNOFF names a level's sign-off run where it is not build/signoff/LEVEL
NOTES_SIGNOFF ?=
NOTES_SCRIPT = $(HANDOFF_PIN) $(PYTHON) scripts/integration_notes.py $(foreach run,$(NOTES_SIGNOFF),--signoff $(run))
NOTES_TRIAL := $(CURDIR)/build/integration_trial

.PHONY: integration-notes integration-check integration-check-fails handoff-notes

integration-notes:
	$(NOTES_SCRIPT) write $(NOTES) --handoff $(HANDOFF_DIR)

# the notes with this run's figures, delivered beside the views; committed as the notes
# once the run is released
handoff-notes:
	cp $(NOTES) $(HANDOFF_DIR)/integration.rst
	$(NOTES_SCRIPT) write $(HANDOFF_DIR)/integration.rst --handoff $(HANDOFF_DIR)
	$(NOTES_SCRIPT) check $(HANDOFF_DIR)/integration.rst --handoff $(HANDOFF_DIR)

integration-check:
	$(NOTES_SCRIPT) check $(NOTES) --handoff $(HANDOFF_DIR)

# The check must fail on a copy of the notes with the first insertion delay raised by 1 ps,
# and on a hand-off whose manifest has lost the line of the top's pin table.
integration-check-fails:
	@rm -rf $(NOTES_TRIAL) && mkdir -p $(NOTES_TRIAL)/handoff
	@awk '/^\.\. begin generated insertion-delay,/ {inside = 1} \
	    inside && !done && match($$0, /[0-9]+\.[0-9][0-9][0-9]$$/) { \
	        $$0 = substr($$0, 1, RSTART - 1) sprintf("%.3f", substr($$0, RSTART) + 0.001); done = 1 } \
	    {print}' $(NOTES) > $(NOTES_TRIAL)/figure.rst
	@diff $(NOTES) $(NOTES_TRIAL)/figure.rst | grep '^[<>]' || { echo "integration-check-fails: no figure changed" >&2; exit 1; }
	@for entry in $(HANDOFF_DIR)/*/; do ln -s $${entry%/} $(NOTES_TRIAL)/handoff/; done
	@grep -v '^pmr_top/pmr_top_pins.tsv	' $(HANDOFF_DIR)/MANIFEST.txt > $(NOTES_TRIAL)/handoff/MANIFEST.txt
	@status=0; \
	$(NOTES_SCRIPT) check $(NOTES_TRIAL)/figure.rst --handoff $(HANDOFF_DIR) > $(NOTES_TRIAL)/figure.log && status=1; \
	grep -qx 'integration-check: FAIL, generated blocks that differ from the views: insertion-delay' \
	    $(NOTES_TRIAL)/figure.log || status=1; \
	$(NOTES_SCRIPT) check $(NOTES) --handoff $(NOTES_TRIAL)/handoff > $(NOTES_TRIAL)/manifest.log && status=1; \
	grep -qx 'integration-check: FAIL, MANIFEST.txt has no line for pmr_top/pmr_top_pins.tsv' \
	    $(NOTES_TRIAL)/manifest.log || status=1; \
	tail -n 1 $(NOTES_TRIAL)/figure.log $(NOTES_TRIAL)/manifest.log; \
	test $$status = 0 && echo "integration-check-fails: the check failed on both wrong inputs" || \
	    { echo "integration-check-fails: the check passed a wrong input or failed for another reason" >&2; exit 1; }
