FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 10

TAP_WORK := $(CURDIR)/build/tap_pnr
TAP_RESULTS := $(TAP_WORK)/results/ihp-sg13g2/pmr_tap/base
TAP_REPORTS := $(TAP_WORK)/reports/ihp-sg13g2/pmr_tap/base
TAP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/pmr_tap/config.mk WORK_HOME=$(TAP_WORK) NUM_CORES=$(FLOW_CORES)

# an openroad script in the flow's environment: $(call tap_run,SCRIPT,LOG,VARIABLES)
tap_run = $(3) $(TAP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

TAP_RTL := rtl/pmr_tap.sv $(wildcard rtl/tap_*.sv) rtl/pmr_reset_sync.sv $(wildcard rtl/kit/ihp/*.sv)
TAP_SETUP := flow/pmr_tap/config.mk flow/common/layer_rc.tcl constraints/pmr_tap.sdc
TAP_FLOORPLAN_TCL := flow/common/scan.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/pmr_tap/floorplan.tcl flow/pmr_tap/macro_plan.tcl flow/pmr_tap/pins.tcl \
	flow/pmr_tap/macros.tcl flow/pmr_tap/rows.tcl flow/pmr_tap/pdn.tcl

# stages: each one runs whole when its inputs change, ORFS's own dependencies aside
$(TAP_RESULTS)/1_synth.odb: $(TAP_RTL) $(TAP_SETUP)
	$(TAP_ORFS) clean_synth
	$(TAP_ORFS) synth
	$(call tap_run,flow/common/count_cells.tcl,1_3_count,COUNT_ODB=$@ COUNT_REPORT=$(TAP_REPORTS)/synth_cells.rpt)
	mkdir -p build/pmr_tap
	cp $(TAP_RESULTS)/1_2_yosys.v build/pmr_tap/synth.v

$(TAP_RESULTS)/2_floorplan.odb: $(TAP_RESULTS)/1_synth.odb $(TAP_FLOORPLAN_TCL)
	$(TAP_ORFS) do-floorplan

$(TAP_RESULTS)/3_3_place_gp.odb: $(TAP_RESULTS)/2_floorplan.odb flow/pmr_tap/scan_chains.tcl flow/common/spares.tcl
	$(TAP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TAP_RESULTS)/3_place.odb: $(TAP_RESULTS)/3_3_place_gp.odb flow/pmr_tap/place_repair.tcl
	$(TAP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# flow checks in both modes: unconstrained endpoints, names that match nothing,
# illegal macros, unconnected supplies
tap_check_flow = \
	$(call tap_run,flow/common/check_flow.tcl,$(2)_func,SIGNOFF_MODE=func CHECK_ODB=$(1) CHECK_LEGAL=$(3)) && \
	$(call tap_run,flow/common/check_flow.tcl,$(2)_shift,SIGNOFF_MODE=shift CHECK_ODB=$(1) CHECK_LEGAL=$(3))

$(TAP_RESULTS)/3_3_place_gp.checked: $(TAP_RESULTS)/3_3_place_gp.odb flow/common/check_flow.tcl
	$(call tap_check_flow,$<,3_3_check_flow,0)
	touch $@

$(TAP_RESULTS)/3_place.checked: $(TAP_RESULTS)/3_place.odb flow/common/check_flow.tcl
	$(call tap_check_flow,$<,3_6_check_flow,1)
	mkdir -p build/pmr_tap
	cp $< build/pmr_tap/placed.odb
	touch $@

.PHONY: tap-synth tap-floorplan tap-global-place tap-place tap-check tap-check-turned tap-report tap-abstract ci-flow

tap-synth: $(TAP_RESULTS)/1_synth.odb

tap-floorplan: $(TAP_RESULTS)/2_floorplan.odb

tap-global-place: $(TAP_RESULTS)/3_3_place_gp.checked

tap-place: $(TAP_RESULTS)/3_place.checked

# floorplan and scan targets on the placed partition
tap-check: $(TAP_RESULTS)/3_place.checked
	$(call tap_run,scripts/check_tap_floorplan.tcl,3_7_check_floorplan,CHECK_ODB=$(TAP_RESULTS)/3_place.odb)

# the check must stop on this copy, whose south coefficient bank is turned to face
# the die edge
tap-check-turned: $(TAP_RESULTS)/3_place.odb
	$(call tap_run,scripts/turn_macro.tcl,3_8_turn_macro,TURN_FROM=$< TURN_TO=$(TAP_RESULTS)/3_place_turned.odb)
	$(call tap_run,scripts/check_tap_floorplan.tcl,3_8_check_turned,CHECK_ODB=$(TAP_RESULTS)/3_place_turned.odb)

tap-report: $(TAP_RESULTS)/3_place.checked
	$(call tap_run,flow/common/report_placed.tcl,3_9_report,REPORT_ODB=$(TAP_RESULTS)/3_place.odb REPORT_DIR=$(TAP_REPORTS))
	$(call tap_run,flow/common/layout_picture.tcl,3_9_picture,PICTURE_ODB=$(TAP_RESULTS)/3_place.odb PICTURE_BOXES=$(TAP_REPORTS)/placed.boxes)
	klayout -b -r flow/common/layout_picture.py -rd boxes=$(TAP_REPORTS)/placed.boxes \
		-rd picture=$(TAP_REPORTS)/placed.png -rd width=2400

# Early views for the block, from the placed partition with estimated wires. Each corner
# is written in a session of its own, since with both loaded the fast view gets the slow
# clock-to-output.
tap-abstract: $(TAP_RESULTS)/3_place.checked
	$(TAP_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TAP_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast

# CI: synthesis to global placement of the partition, with the flow and floorplan checks
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(TAP_RESULTS)/3_3_place_gp.checked && \
	$(call tap_run,scripts/check_tap_floorplan.tcl,3_3_check_floorplan,CHECK_ODB=$(TAP_RESULTS)/3_3_place_gp.odb) && \
	mkdir -p build/pmr_tap && cp $(TAP_RESULTS)/3_3_place_gp.odb build/pmr_tap/placed.odb && \
	echo "ci-flow: pmr_tap to global placement in $$(( $$(date +%s) - start )) s"


# Clock tree to GDS. These stages read route.mk, which adds their settings to the
# placement's, so that a change to them leaves synthesis and placement standing.
TAP_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/pmr_tap/route.mk WORK_HOME=$(TAP_WORK) NUM_CORES=$(FLOW_CORES)

$(TAP_RESULTS)/4_cts.odb: $(TAP_RESULTS)/3_place.checked flow/pmr_tap/route.mk \
		flow/pmr_tap/clock_branches.tcl flow/pmr_tap/clock.tcl
	$(TAP_ROUTE_ORFS) do-4_1_cts do-4_cts

$(TAP_RESULTS)/5_1_grt.odb: $(TAP_RESULTS)/4_cts.odb flow/pmr_tap/global_route.tcl flow/pmr_tap/global_route_run.tcl \
		flow/pmr_tap/gate_diodes.tcl
	$(TAP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/global_route_run.tcl RUN_LOG_NAME_STEM=5_1_grt

$(TAP_RESULTS)/5_route.odb: $(TAP_RESULTS)/5_1_grt.odb flow/pmr_tap/detail_route.tcl flow/pmr_tap/antenna.tcl
	$(TAP_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the database and the DEF are written ahead of extraction, which drops the router's patches.
# The stream's dates are set to the commit's time, so that a rebuild gives the same file.
$(TAP_RESULTS)/6_final.gds: $(TAP_RESULTS)/5_route.odb
	$(TAP_ROUTE_ORFS) do-finish
	$(TAP_ROUTE_ORFS) do-gds
	$(PYTHON) scripts/gds_stamp.py $(TAP_RESULTS)/6_final.gds
	mkdir -p build/pmr_tap
	cp $(TAP_RESULTS)/6_final.odb build/pmr_tap/final.odb
	cp $(TAP_RESULTS)/6_final.gds build/pmr_tap/final.gds

.PHONY: tap-cts tap-groute tap-route tap-gds tap-abstract-final tap-picture-final

tap-cts: $(TAP_RESULTS)/4_cts.odb

tap-groute: $(TAP_RESULTS)/5_1_grt.odb

tap-route: $(TAP_RESULTS)/5_route.odb


tap-gds: $(TAP_RESULTS)/6_final.gds

# picture of the routed partition's metals, its spare groups in red
tap-picture-final: $(TAP_RESULTS)/6_final.gds
	klayout -zz -r flow/common/gds_picture.py -rd gds=$(TAP_RESULTS)/6_final.gds \
		-rd picture=$(TAP_REPORTS)/routed.png -rd width=2400 -rd spares=pmr_tap=$(TAP_RESULTS)/6_final.def

# The block's views of the routed partition, one corner a session. The slow view is
# written last and stands for all three, so that the top's stages, which depend on the
# views, are not rebuilt while the views stand.
tap-abstract-final: $(TAP_RESULTS)/pmr_tap_slow.lib

$(TAP_RESULTS)/pmr_tap_slow.lib: $(TAP_RESULTS)/6_final.gds flow/pmr_tap/views.tcl
	$(TAP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast
	$(TAP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/views.tcl RUN_LOG_NAME_STEM=7_views_typ CORNERS=typ
	$(TAP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pmr_tap/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow
