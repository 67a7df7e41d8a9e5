FLOW_HOME ?= /opt/orfs/flow
TOP_CPUS ?= 6-9
TOP_THREADS ?= 4
TOP_PIN = taskset -c $(TOP_CPUS)

include $(CURDIR)/flow/pmr_top/settings.mk
include $(CURDIR)/flow/sky130/config.mk

export SKY130_TOP SKY130_DIR SKY130_SRAMS SKY130_RTL SKY130_LIBERTY SKY130_ADDER_MAP \
       SKY130_PERIOD_PS SKY130_DONT_USE SKY130_BUFFERS SKY130_TIES SKY130_CLOCK_GATES SKY130_LATCHES
export TOP_NAME TOP_PLATFORM TOP_SYNTH_DIR TOP_RTL TOP_BLACKBOXES TOP_BLACKBOX_PARAMETERS \
       TOP_LIBERTY TOP_MACRO_LIBERTY TOP_PERIOD_PS TOP_ABC_SCRIPT TOP_ABC_DRIVER TOP_ABC_LOAD_FF \
       TOP_DONT_USE TOP_TIEHI TOP_TIELO TOP_MIN_BUFFER TOP_BUFFERS TOP_TIES TOP_CLOCK_GATES TOP_LATCHES
export TAP_LEF TAP_LIB_SLOW TAP_LIB_FAST TOP_FLOORPLAN_DIR TOP_NETLIST TOP_ASPECT TOP_CHANNEL \
       TOP_INPUT_STRIP TOP_EDGE_MARGIN TOP_KEEPOUT_FRACTION TOP_FENCE_UTILIZATION TOP_TRUNK_LANE \
       TOP_TRUNK_BUFFER TOP_CLOCK_PORT TOP_GRID_WIDTH TOP_GRID_PITCH TOP_SCAN_ENABLE TOP_SCAN_KEEP_OUT
export TOP_PLACE_DIR TOP_SDC TOP_PORT_BUFFER TOP_PLACE_DENSITY TOP_SCAN_BITS TOP_CLOCK_PORTS

TOP_FLOORPLAN_TCL := flow/pmr_top/setup.tcl flow/pmr_top/layer_rc.tcl flow/pmr_top/floorplan.tcl \
	flow/pmr_top/fence.tcl flow/pmr_top/pins.tcl flow/pmr_top/clock_trunk.tcl flow/pmr_top/pdn.tcl \
	flow/common/scan.tcl flow/common/tracks.tcl
TOP_PLACE_TCL := flow/pmr_top/setup.tcl flow/pmr_top/layer_rc.tcl flow/pmr_top/place.tcl flow/pmr_top/report.tcl \
	flow/common/scan.tcl flow/common/spares.tcl flow/pmr_top/revision.tcl

.PHONY: sky130-synth top-synth top-floorplan top-place top-check top-picture

# sky130 reference, flat
sky130-synth: $(SKY130_DIR)/$(SKY130_TOP).v

$(SKY130_DIR)/$(SKY130_TOP).v: $(SKY130_RTL) flow/sky130/synth.tcl flow/sky130/config.mk flow/pmr_top/cell_count.tcl
	mkdir -p $(SKY130_DIR)
	$(TOP_PIN) yosys -q -c flow/sky130/synth.tcl -l $(SKY130_DIR)/synth.log

# top level, partition as a black box
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) flow/pmr_top/synth.tcl flow/pmr_top/settings.mk flow/pmr_top/cell_count.tcl
	mkdir -p $(TOP_SYNTH_DIR)
	$(TOP_PIN) yosys -q -c flow/pmr_top/synth.tcl -l $(TOP_SYNTH_DIR)/synth.log

# floorplan, on the partition flow's abstract
top-floorplan: $(TOP_FLOORPLAN_DIR)/floorplan.odb

$(TOP_FLOORPLAN_DIR)/floorplan.odb: $(TOP_NETLIST) $(TAP_LEF) $(TOP_FLOORPLAN_TCL) flow/pmr_top/settings.mk
	@test -n "$(TAP_LEF)" || { echo "top-floorplan: no pmr_tap abstract under build/, give TAP_LEF=" >&2; exit 1; }
	mkdir -p $(TOP_FLOORPLAN_DIR)
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_FLOORPLAN_DIR)/floorplan.log flow/pmr_top/floorplan.tcl

top-check: $(TOP_FLOORPLAN_DIR)/floorplan.odb
	CHECK_ODB=$< $(TOP_PIN) openroad -exit -no_init scripts/check_top_floorplan.tcl

# placement, then placed timing at the slow corner
top-place: $(TOP_PLACE_DIR)/placed.odb

$(TOP_PLACE_DIR)/placed.odb: $(TOP_FLOORPLAN_DIR)/floorplan.odb $(TOP_PLACE_TCL) $(TOP_SDC) $(TAP_LIB_SLOW) $(TAP_LIB_FAST)
	mkdir -p $(TOP_PLACE_DIR)
	$(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_PLACE_DIR)/place.log flow/pmr_top/place.tcl
	TOP_REPORT_ODB=$@ TOP_REPORT_DIR=$(TOP_PLACE_DIR) $(TOP_PIN) openroad -exit -no_init -threads $(TOP_THREADS) \
	    -log $(TOP_PLACE_DIR)/report.log flow/pmr_top/report.tcl

top-picture: $(TOP_PLACE_DIR)/placed.odb
	$(TOP_PIN) klayout -zz -r flow/pmr_top/picture.py -rd def=$(TOP_PLACE_DIR)/placed.def \
	    -rd "lefs=$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(TAP_LEF))" \
	    -rd out=$(TOP_PLACE_DIR)/placed.png

# the version that the layout drives, against the RTL's
REVISION_ODB ?= $(CURDIR)/build/pmr_top/final.odb
REVISION_DIR := $(CURDIR)/build/revision_check
REVISION_CHECK = REVISION_ODB=$(1) $(TOP_PIN) openroad -exit -no_init -log $(REVISION_DIR)/$(2).log scripts/check_revision.tcl

.PHONY: revision-check revision-check-broken

revision-check:
	@test -f $(REVISION_ODB) || { echo "revision-check: no database $(REVISION_ODB)" >&2; exit 1; }
	@mkdir -p $(REVISION_DIR)
	@$(call REVISION_CHECK,$(REVISION_ODB),check) > /dev/null || { grep -E "^(bit|version|PASS|FAIL|Error)" $(REVISION_DIR)/check.log; exit 1; }
	@grep -E '^(bit|PASS)' $(REVISION_DIR)/check.log

# The check must fail on both copies: bit 0 moved to the open cell of its pair, and bit 1
# without its open cell. Each must fail on its own fault, not on a crash.
revision-check-broken:
	@test -f $(REVISION_ODB) || { echo "revision-check-broken: no database $(REVISION_ODB)" >&2; exit 1; }
	@mkdir -p $(REVISION_DIR)
	BREAK_FROM=$(REVISION_ODB) BREAK_DIR=$(REVISION_DIR) $(TOP_PIN) openroad -exit -no_init \
	    -log $(REVISION_DIR)/break.log scripts/break_revision.tcl > /dev/null
	@grep -E '^(swapped|incomplete):' $(REVISION_DIR)/break.log
	@for case in swapped incomplete; do \
	    if $(call REVISION_CHECK,$(REVISION_DIR)/$$case.odb,$$case) > /dev/null; then \
	        echo "revision-check-broken: the check passed the $$case copy" >&2; exit 1; fi; \
	    grep '^FAIL' $(REVISION_DIR)/$$case.log; \
	done
	@grep -q '^FAIL version' $(REVISION_DIR)/swapped.log && grep -q '^FAIL bit 1: 0 ' $(REVISION_DIR)/incomplete.log \
	    || { echo "revision-check-broken: a copy failed for another cause" >&2; exit 1; }
	@echo "revision-check-broken: the check failed on both copies"
