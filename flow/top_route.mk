TOP_ROUTE_CPUS ?= 2-13
TOP_ROUTE_THREADS ?= 12
TOP_ROUTE_PIN = taskset -c $(TOP_ROUTE_CPUS)
TOP_TAP_GDS ?= $(CURDIR)/build/pmr_tap/final.gds

TOP_STAGE_TCL := flow/pmr_top/setup.tcl flow/pmr_top/layer_rc.tcl flow/pmr_top/stage.tcl
TOP_CLOCK_REPORT = $(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(1)/clock_report.log \
	flow/pmr_top/clock_report.tcl

.PHONY: top-cts top-groute top-route top-gds

# clock tree below the trunk, then setup and hold repair on it
top-cts: $(TOP_CTS_DIR)/cts.odb

$(TOP_CTS_DIR)/cts.odb: $(TOP_PLACE_DIR)/placed.odb $(TOP_STAGE_TCL) flow/pmr_top/cts.tcl flow/pmr_top/clock_latency.tcl flow/pmr_top/gate_trees.tcl \
		flow/pmr_top/clock_report.tcl flow/pmr_top/settings.mk $(TOP_SDC)
	mkdir -p $(TOP_CTS_DIR)
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_CTS_DIR)/cts.log flow/pmr_top/cts.tcl
	TOP_REPORT_ODB=$@ TOP_REPORT_DIR=$(TOP_CTS_DIR) $(call TOP_CLOCK_REPORT,$(TOP_CTS_DIR))

# diodes at the partition pins, the gated trees balanced on a first global route, then
# global route with repair and antennas, and its last route in full with the repairs on
# its wires
top-groute: $(TOP_ROUTE_DIR)/global_route.odb

$(TOP_ROUTE_DIR)/global_route.odb: $(TOP_CTS_DIR)/cts.odb $(TOP_STAGE_TCL) flow/pmr_top/global_route_balance.tcl \
		flow/pmr_top/global_route.tcl flow/pmr_top/global_route_final.tcl flow/pmr_top/route_layers.tcl \
		flow/pmr_top/clock_latency.tcl flow/pmr_top/gate_trees.tcl
	mkdir -p $(TOP_ROUTE_DIR)
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_ROUTE_DIR)/global_route_balance.log \
	    flow/pmr_top/global_route_balance.tcl
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_ROUTE_DIR)/global_route.log flow/pmr_top/global_route.tcl
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_ROUTE_DIR)/global_route_final.log \
	    flow/pmr_top/global_route_final.tcl

# detailed route, antenna rounds and fill; the router alone may use more threads
top-route: $(TOP_RESULT_DIR)/final.odb

$(TOP_RESULT_DIR)/final.odb: $(TOP_ROUTE_DIR)/global_route.odb $(TOP_STAGE_TCL) flow/pmr_top/detail_route.tcl
	mkdir -p $(TOP_ROUTE_DIR) $(TOP_RESULT_DIR)
	$(TOP_ROUTE_PIN) openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) -log $(TOP_ROUTE_DIR)/detail_route.log \
	    flow/pmr_top/detail_route.tcl
	TOP_REPORT_ODB=$@ TOP_REPORT_DIR=$(TOP_ROUTE_DIR) $(call TOP_CLOCK_REPORT,$(TOP_ROUTE_DIR))

# The top's GDS with the partition's and the standard cells' merged. The partition's
# GDS carries the SRAMs already, and a second copy of them clashes in the merge. The
# stream's dates are set to the commit's time, so that a rebuild gives the same file. The
# technology file's LEF paths count from the DEF's folder, so both are written in the
# same folder. A DEF streamed from elsewhere loses its vias with a warning only.
TOP_GDS_FILES := $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds
# the SRAMs' own GDS has these cells empty
TOP_GDS_ALLOW_EMPTY := RM_IHPSG13_.P_BITKIT_16x2_.*
TOP_GDS_LEFS := $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(TAP_LEF)

top-gds: $(TOP_RESULT_DIR)/final.gds

$(TOP_RESULT_DIR)/final.gds: $(TOP_RESULT_DIR)/final.odb flow/pmr_top/finish.tcl
	@test -f $(TOP_TAP_GDS) || { echo "top-gds: no partition GDS at $(TOP_TAP_GDS); the partition flow writes it (tap-gds)" >&2; exit 1; }
	mkdir -p $(TOP_FINAL_DIR)
	$(TOP_PIN) openroad -exit -no_init -log $(TOP_FINAL_DIR)/finish.log flow/pmr_top/finish.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/sg13g2.lyt \
	    --output $(TOP_FINAL_DIR)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_FINAL_DIR) \
	    --map-files $(TOP_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' $(TOP_PIN) klayout -zz -rd design_name=$(TOP_NAME) -rd in_def=$(TOP_FINAL_DIR)/final.def \
	    -rd in_files="$(TOP_GDS_FILES) $(TOP_TAP_GDS)" -rd seal_file= -rd out_file=$(TOP_FINAL_DIR)/final.gds \
	    -rd tech_file=$(TOP_FINAL_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_FINAL_DIR)/gds.log
	@! grep -q "^\[ERROR\]" $(TOP_FINAL_DIR)/gds.log
	python3 scripts/gds_stamp.py $(TOP_FINAL_DIR)/final.gds
	cp $(TOP_FINAL_DIR)/final.gds $@

# picture of the routed top's metals, the partitions' included, and both levels' spare
# groups in red
.PHONY: top-picture-final
top-picture-final: $(TOP_RESULT_DIR)/final.gds
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(TOP_RESULT_DIR)/final.gds \
		-rd picture=$(TOP_FINAL_DIR)/routed.png -rd width=1200 \
		-rd "spares=pmr_top=$(TOP_FINAL_DIR)/final.def pmr_tap=$(TAP_RESULTS)/6_final.def"

# setup slack at global route against sign-off's, on sign-off's worst endpoints
TOP_SIGNOFF_FACTS ?= $(CURDIR)/build/signoff/pmr_top/timing/func/slow_1p08V_125C/sta.tsv
.PHONY: top-correlation
top-correlation:
	@test -f $(TOP_SIGNOFF_FACTS) || { echo "top-correlation: no sign-off timing at $(TOP_SIGNOFF_FACTS)" >&2; exit 1; }
	CORRELATION_ODB=$(TOP_ROUTE_DIR)/global_route.odb CORRELATION_FACTS=$(TOP_SIGNOFF_FACTS) \
	    CORRELATION_OUT=$(TOP_ROUTE_DIR)/correlation.tsv $(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) \
	    -log $(TOP_ROUTE_DIR)/correlation.log scripts/gr_correlation.tcl
	@cat $(TOP_ROUTE_DIR)/correlation.tsv
