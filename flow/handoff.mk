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
FLAT_LIBERTY_slow := $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_$(SLOW_CORNER).lib)
FLAT_LIBERTY_fast := $(TOP_PLATFORM)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
	$(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

.PHONY: views flat-sta clock-report targets handoff

# netlist and parasitics of a level: $(call level_views,NAME,DATABASE,SIGNOFF_OUT,PARASITICS)
# The IHP extraction rules are nominal. The slow and fast files scale the capacitance by
# the spread of the kit's other rule sets, 1.12 and 0.88, as the sign-off command does.
define level_views
	@test -f $(2) || { echo "views: no database $(2)" >&2; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1)_slow.spef $(VIEWS_DIR)/$(1)_fast.spef
	@if [ "$(4)" = extract ] && [ -f $(3)/layout/final.v ] && \
	    [ $(3)/parasitics/$(SLOW_CORNER).spef -nt $(2) ] && [ $(3)/parasitics/$(FAST_CORNER).spef -nt $(2) ]; then \
	    cp $(3)/layout/final.v $(VIEWS_DIR)/$(1).v && \
	    cp $(3)/parasitics/$(SLOW_CORNER).spef $(VIEWS_DIR)/$(1)_slow.spef && \
	    cp $(3)/parasitics/$(FAST_CORNER).spef $(VIEWS_DIR)/$(1)_fast.spef && \
	    echo "$(1): netlist and parasitics of $(3)" > $(VIEWS_DIR)/$(1).source; \
	else \
	    VIEWS_ODB=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(4) VIEWS_RULES=$(VIEWS_RULES) \
	        VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) FLOW_HOME=$(FLOW_HOME) \
	        $(HANDOFF_OPENROAD) -log $(VIEWS_DIR)/$(1).log scripts/final_views.tcl > /dev/null && \
	    if [ "$(4)" = extract ]; then \
	        sed -e 's/^\*DIVIDER \//*DIVIDER |/' -e 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' \
	            $(VIEWS_DIR)/$(1).raw.spef > $(VIEWS_DIR)/$(1)_slow.spef && \
	        sed -e 's/^\*DIVIDER \//*DIVIDER |/' -e 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' \
	            $(VIEWS_DIR)/$(1).raw.spef > $(VIEWS_DIR)/$(1)_fast.spef; \
	    else \
	        cp $(VIEWS_DIR)/$(1).raw.spef $(VIEWS_DIR)/$(1)_slow.spef && \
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

# flat timing of the top with its four partition copies, one session a mode and corner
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

clock_run = rm -f $(FLAT_DIR)/clock/$(1).tsv && \
	{ $(call flat_session,scripts/clock_report.tcl,$(call run_head,$(1)),func,$(call run_corner,$(1)),$(FLAT_DIR)/clock/$(1).tsv) \
	    > $(FLAT_DIR)/clock/$(1).log 2>&1 || status=1; } && \
	grep -h ': missing ' $(FLAT_DIR)/clock/$(1).log; \
	test -s $(FLAT_DIR)/clock/$(1).tsv || { echo "clock-report: $(1) did not finish" >&2; status=1; };

clock-report: views
	@status=0; mkdir -p $(FLAT_DIR)/clock; \
	$(foreach run,$(CLOCK_RUNS),$(call clock_run,$(run))) \
	{ printf 'level\tregisters\tclock\tcorner\tcount\tmin\tmax\tmean\tspread\tp5\tp95\toffset\tlimit\tverdict\n'; \
	  cat $(foreach run,$(CLOCK_RUNS),$(FLAT_DIR)/clock/$(run).tsv) 2>/dev/null; } > $(FLAT_DIR)/clock/summary.txt; \
	column -t -s '	' $(FLAT_DIR)/clock/summary.txt; \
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
# written here, its Liberty from the flat design.
HANDOFF_SOURCES = $(TAP_FINAL_ODB) $(TAP_FINAL_GDS) $(TAP_FINAL_LEF) $(TAP_FINAL_LIB_SLOW) $(TAP_FINAL_LIB_FAST) \
	$(TOP_FINAL_ODB) $(TOP_FINAL_GDS)

# $(call handoff_session,TASK,LEVEL,MODE,CORNER,FILE)
handoff_session = FLAT_TASK=$(1) $(call flat_session,scripts/timing_views.tcl,$(2),$(3),$(4),$(HANDOFF_DIR)/$(2)/$(5)) \
	> $(HANDOFF_DIR)/logs/$(basename $(5)).log 2>&1 && \
	echo "$(2)/$(5)	written from $(FLAT_VIEWS) by scripts/timing_views.tcl, $(3) mode, $(4) corner" >> $(HANDOFF_DIR)/sources.txt

handoff_copy = cp $(1) $(HANDOFF_DIR)/$(2) && echo "$(2)	$(1)" >> $(HANDOFF_DIR)/sources.txt

handoff: views
	@for source in $(HANDOFF_SOURCES); do \
	    test -f $$source || { echo "handoff: no $$source" >&2; exit 1; }; \
	done
	@for view in $(TAP_FINAL_LEF) $(TAP_FINAL_LIB_SLOW) $(TAP_FINAL_LIB_FAST); do \
	    test $$view -nt $(TAP_FINAL_ODB) || { echo "handoff: $$view is older than $(TAP_FINAL_ODB)" >&2; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/pmr_tap $(HANDOFF_DIR)/pmr_top $(HANDOFF_DIR)/logs
	@$(call handoff_copy,$(TAP_FINAL_GDS),pmr_tap/pmr_tap.gds)
	@$(call handoff_copy,$(TAP_FINAL_LEF),pmr_tap/pmr_tap.lef)
	@$(call handoff_copy,$(TAP_FINAL_LIB_SLOW),pmr_tap/pmr_tap_slow.lib)
	@$(call handoff_copy,$(TAP_FINAL_LIB_FAST),pmr_tap/pmr_tap_fast.lib)
	@$(call handoff_copy,$(TOP_FINAL_GDS),pmr_top/pmr_top.gds)
	@$(foreach level,pmr_tap pmr_top,\
	    $(call handoff_copy,$(FLAT_VIEWS)/$(level).v,$(level)/$(level).v) && \
	    $(call handoff_copy,$(FLAT_VIEWS)/$(level)_slow.spef,$(level)/$(level)_slow.spef) && \
	    $(call handoff_copy,$(FLAT_VIEWS)/$(level)_fast.spef,$(level)/$(level)_fast.spef) &&) true
	@LEF_ODB=$(TOP_FINAL_ODB) LEF_OUT=$(HANDOFF_DIR)/pmr_top/pmr_top.lef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/logs/pmr_top_lef.log scripts/abstract_lef.tcl > /dev/null && \
	    echo "pmr_top/pmr_top.lef	written from $(TOP_FINAL_ODB) by scripts/abstract_lef.tcl" >> $(HANDOFF_DIR)/sources.txt
	@$(call handoff_session,sdc,pmr_tap,func,slow,pmr_tap_func.sdc)
	@$(call handoff_session,sdc,pmr_tap,shift,slow,pmr_tap_shift.sdc)
	@$(call handoff_session,sdc,pmr_top,func,slow,pmr_top_func.sdc)
	@$(call handoff_session,sdc,pmr_top,shift,slow,pmr_top_shift.sdc)
	@$(call handoff_session,model,pmr_top,func,slow,pmr_top_slow.lib)
	@$(call handoff_session,model,pmr_top,func,fast,pmr_top_fast.lib)
	@{ echo "generated by make handoff (flow/handoff.mk)"; \
	   cat $(FLAT_VIEWS)/*.source; \
	   printf 'file\tsha256\tsource\n'; \
	   while IFS='	' read -r file source; do \
	       printf '%s\t%s\t%s\n' "$$file" "$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1)" "$$source"; \
	   done < $(HANDOFF_DIR)/sources.txt; } > $(HANDOFF_DIR)/MANIFEST.txt
	@rm $(HANDOFF_DIR)/sources.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt
