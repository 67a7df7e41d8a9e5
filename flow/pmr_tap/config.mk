export DESIGN_NAME = pmr_tap
export PLATFORM = ihp-sg13g2

PMR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
PMR_FLOW := $(PMR_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PMR_ROOT)/rtl/pmr_tap.sv \
                       $(sort $(wildcard $(PMR_ROOT)/rtl/tap_*.sv)) \
                       $(PMR_ROOT)/rtl/pmr_reset_sync.sv \
                       $(sort $(wildcard $(PMR_ROOT)/rtl/kit/ihp/*.sv))
export SDC_FILE = $(PMR_ROOT)/constraints/pmr_tap.sdc

# the hooks after floorplan no longer see SDC_FILE
export PMR_SDC = $(SDC_FILE)

# the flow times shift paths too
export PMR_SCAN_EN_FREE = 1

# sram macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PMR_UTILIZATION = 52
export PRE_FLOORPLAN_TCL = $(PMR_FLOW)/pmr_tap/floorplan.tcl
export FOOTPRINT_TCL = $(PMR_FLOW)/pmr_tap/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PMR_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(PMR_FLOW)/common/fastroute.tcl
export LAYER_PARASITICS_FILE = $(PMR_FLOW)/common/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(PMR_FLOW)/pmr_tap/macros.tcl
export TAPCELL_TCL = $(PMR_FLOW)/pmr_tap/rows.tcl
export PDN_TCL = $(PMR_FLOW)/pmr_tap/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PMR_FLOW)/pmr_tap/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(PMR_FLOW)/pmr_tap/place_repair.tcl

# clock tree: Liberty's fanout limit of 8 holds on the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PMR_FLOW)/pmr_tap/clock.tcl
