ECO_CPUS ?= 0-5
ECO_THREADS ?= 6
ECO_PIN = taskset -c $(ECO_CPUS)

# targets inside the sign-off limits (specification, Clocks and modes): hold slack at
# both corners in ns, and the fraction of each transition limit
export ECO_HOLD_TARGET := 0.05
export ECO_SLEW_TARGET := 0.9

.PHONY: tap-eco top-eco

# before and after table of a level's ECO: $(call eco_table,FOLDER,BEFORE,AFTER,RESULT)
define eco_table
	@awk -v result="$(4)" ' \
	    FNR == NR { before[$$1] = $$2; next } { after[$$1] = $$2 } \
	    END { \
	        split("setup_slow_wns setup_slow_tns setup_fast_wns setup_fast_tns hold_slow_wns hold_slow_tns hold_fast_wns hold_fast_tns hold_target slew slew_target capacitance drc", keys, " "); \
	        split("setup WNS slow (ns)|setup TNS slow (ns)|setup WNS fast (ns)|setup TNS fast (ns)|hold WNS slow (ns)|hold TNS slow (ns)|hold WNS fast (ns)|hold TNS fast (ns)|hold below target|slew violations|slew over target|capacitance violations|router DRC violations", labels, "|"); \
	        printf "%-26s %10s %10s\n", "", "before", "after"; \
	        for (i = 1; i <= 13; i++) printf "%-26s %10s %10s\n", labels[i], before[keys[i]], after[keys[i]]; \
	        printf "%-26s %10s %10d\n", "cells added", "", after["cells"] - before["cells"]; \
	        printf "\n%s\n", result }' $(2) $(3) > $(1)/summary.txt
	@cat $(1)/summary.txt
endef

# violations counted in a router report, or a dash where there is none
eco_drc_count = $(if $(wildcard $(1)),$$(grep -c '^violation type' $(1)),-)


# The partition's ECO runs in a flow folder of its own, on a copy of the routed database,
# and ends in the flow's own finishing and stream steps.
TAP_ECO_FROM ?= $(TAP_RESULTS)/6_final.odb
TAP_ECO_SDC_FROM ?= $(TAP_RESULTS)/6_final.sdc
TAP_ECO_GDS_FROM ?= $(TAP_RESULTS)/6_final.gds
TAP_ECO_DRC_FROM ?= $(TAP_REPORTS)/5_route_drc.rpt
TAP_ECO_DIR ?= $(CURDIR)/build/pmr_tap_eco
TAP_ECO_WORK = $(TAP_ECO_DIR)/flow
TAP_ECO_RESULTS = $(TAP_ECO_WORK)/results/ihp-sg13g2/pmr_tap/base
TAP_ECO_ORFS = $(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/pmr_tap/route.mk WORK_HOME=$(TAP_ECO_WORK) NUM_CORES=$(ECO_THREADS)

tap-eco:
	@for file in $(TAP_ECO_FROM) $(TAP_ECO_SDC_FROM) $(TAP_ECO_GDS_FROM); do \
	    test -f $$file || { echo "tap-eco: no $$file" >&2; exit 1; }; \
	done
	rm -rf $(TAP_ECO_WORK) $(TAP_ECO_DIR)/final.odb $(TAP_ECO_DIR)/final.gds $(TAP_ECO_DIR)/summary.txt
	mkdir -p $(TAP_ECO_RESULTS)
	cp $(TAP_ECO_FROM) $(TAP_ECO_RESULTS)/eco_from.odb
	cp $(TAP_ECO_SDC_FROM) $(TAP_ECO_RESULTS)/eco_from.sdc
	TAP_ECO_STEP=extract $(TAP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/eco.tcl RUN_LOG_NAME_STEM=eco_extract
	echo "drc $(call eco_drc_count,$(TAP_ECO_DRC_FROM))" >> $(TAP_ECO_RESULTS)/eco_before.txt
	TAP_ECO_STEP=repair $(TAP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/eco.tcl RUN_LOG_NAME_STEM=eco_repair
	@if [ -f $(TAP_ECO_RESULTS)/5_route.odb ]; then \
	    $(TAP_ECO_ORFS) do-finish && $(TAP_ECO_ORFS) do-gds && \
	    $(PYTHON) scripts/gds_stamp.py $(TAP_ECO_RESULTS)/6_final.gds && \
	    cp $(TAP_ECO_RESULTS)/6_final.odb $(TAP_ECO_DIR)/final.odb && \
	    cp $(TAP_ECO_RESULTS)/6_final.gds $(TAP_ECO_DIR)/final.gds; \
	else \
	    cp $(TAP_ECO_FROM) $(TAP_ECO_DIR)/final.odb && cp $(TAP_ECO_GDS_FROM) $(TAP_ECO_DIR)/final.gds && \
	    cp $(TAP_ECO_RESULTS)/eco_before.txt $(TAP_ECO_RESULTS)/eco_after.txt; \
	fi
	$(call eco_table,$(TAP_ECO_DIR),$(TAP_ECO_RESULTS)/eco_before.txt,$(TAP_ECO_RESULTS)/eco_after.txt,$$(test -f $(TAP_ECO_RESULTS)/5_route.odb && echo "ECO routed" || echo "no change: the routed database and GDS are copied unchanged"))


# The top's ECO reads a copy of its routed database and streams the result as top-gds
# does, with the DEF written in the folder of the technology file.
TOP_ECO_FROM ?= $(TOP_RESULT_DIR)/final.odb
TOP_ECO_GDS_FROM ?= $(TOP_RESULT_DIR)/final.gds
TOP_ECO_DRC_FROM ?= $(TOP_ROUTE_DIR)/drc.rpt
TOP_ECO_DIR ?= $(CURDIR)/build/pmr_top_eco
TOP_ECO_OPENROAD = $(ECO_PIN) openroad -exit -no_init -threads $(ECO_THREADS)

top-eco:
	@for file in $(TOP_ECO_FROM) $(TOP_ECO_GDS_FROM) $(TOP_TAP_GDS); do \
	    test -f $$file || { echo "top-eco: no $$file" >&2; exit 1; }; \
	done
	rm -rf $(TOP_ECO_DIR)/finish
	rm -f $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/*.txt $(TOP_ECO_DIR)/*.spef $(TOP_ECO_DIR)/*.rpt
	mkdir -p $(TOP_ECO_DIR)/finish
	TOP_ECO_STEP=extract TOP_ECO_FROM=$(TOP_ECO_FROM) TOP_ECO_DIR=$(TOP_ECO_DIR) \
	    $(TOP_ECO_OPENROAD) -log $(TOP_ECO_DIR)/extract.log flow/pmr_top/eco.tcl > /dev/null
	echo "drc $(call eco_drc_count,$(TOP_ECO_DRC_FROM))" >> $(TOP_ECO_DIR)/before.txt
	TOP_ECO_STEP=repair TOP_ECO_FROM=$(TOP_ECO_FROM) TOP_ECO_DIR=$(TOP_ECO_DIR) \
	    $(TOP_ECO_OPENROAD) -log $(TOP_ECO_DIR)/eco.log flow/pmr_top/eco.tcl > /dev/null
	@if [ -f $(TOP_ECO_DIR)/final.odb ]; then \
	    TOP_RESULT_DIR=$(TOP_ECO_DIR) TOP_FINAL_DIR=$(TOP_ECO_DIR)/finish \
	        $(TOP_ECO_OPENROAD) -log $(TOP_ECO_DIR)/finish/finish.log flow/pmr_top/finish.tcl > /dev/null && \
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	        --output $(TOP_ECO_DIR)/finish/klayout.lyt --lef-files $(TOP_GDS_LEFS) \
	        --reference-dir $(TOP_ECO_DIR)/finish --map-files $(TOP_PLATFORM)/sg13g2.map && \
	    GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' $(ECO_PIN) klayout -zz -rd design_name=$(TOP_NAME) \
	        -rd in_def=$(TOP_ECO_DIR)/finish/final.def -rd in_files="$(TOP_GDS_FILES) $(TOP_TAP_GDS)" \
	        -rd seal_file= -rd out_file=$(TOP_ECO_DIR)/finish/final.gds \
	        -rd tech_file=$(TOP_ECO_DIR)/finish/klayout.lyt -rd layer_map= \
	        -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_DIR)/finish/gds.log 2>&1 && \
	    ! grep -q "^\[ERROR\]" $(TOP_ECO_DIR)/finish/gds.log && \
	    $(PYTHON) scripts/gds_stamp.py $(TOP_ECO_DIR)/finish/final.gds && \
	    cp $(TOP_ECO_DIR)/finish/final.gds $(TOP_ECO_DIR)/final.gds; \
	else \
	    cp $(TOP_ECO_FROM) $(TOP_ECO_DIR)/final.odb && cp $(TOP_ECO_GDS_FROM) $(TOP_ECO_DIR)/final.gds && \
	    cp $(TOP_ECO_DIR)/before.txt $(TOP_ECO_DIR)/after.txt; \
	fi
	$(call eco_table,$(TOP_ECO_DIR),$(TOP_ECO_DIR)/before.txt,$(TOP_ECO_DIR)/after.txt,$$(test -f $(TOP_ECO_DIR)/finish/final.def && echo "ECO routed" || echo "no change: the routed database and GDS are copied unchanged"))
