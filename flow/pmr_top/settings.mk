TOP_NAME := pmr_top
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# synthesis
TOP_SYNTH_DIR := $(CURDIR)/build/top_synth
TOP_RTL := $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/kit/ihp/*.sv))
TOP_BLACKBOXES := pmr_tap
TOP_BLACKBOX_PARAMETERS := TAPS
TOP_LIBERTY := $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_MACRO_LIBERTY := $(foreach m,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TOP_PERIOD_PS := 8695
TOP_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
TOP_ABC_DRIVER := sg13g2_buf_4
TOP_ABC_LOAD_FF := 6.0
TOP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
TOP_TIEHI := sg13g2_tiehi L_HI
TOP_TIELO := sg13g2_tielo L_LO
TOP_MIN_BUFFER := sg13g2_buf_1 A X

# kinds that the cell count keeps apart
TOP_BUFFERS := sg13g2_buf_* sg13g2_dlygate*
TOP_TIES := sg13g2_tiehi sg13g2_tielo
TOP_CLOCK_GATES := sg13g2_slgcp_* sg13g2_lgcp_*
TOP_LATCHES := sg13g2_dlh* sg13g2_dll*

# partition views: the partition flow's abstract
# These are exported, so a step started by make signoff inherits the values that the
# outer make found before the partition existed. An empty value is looked up again.
ifeq ($(strip $(TAP_LEF)),)
TAP_LEF := $(firstword $(wildcard $(CURDIR)/build/tap_pnr/results/ihp-sg13g2/pmr_tap/*/pmr_tap.lef))
endif
ifeq ($(strip $(TAP_LIB_SLOW)),)
TAP_LIB_SLOW := $(firstword $(wildcard $(dir $(TAP_LEF))pmr_tap*slow*.lib) $(wildcard $(dir $(TAP_LEF))pmr_tap.lib))
endif
ifeq ($(strip $(TAP_LIB_FAST)),)
TAP_LIB_FAST := $(firstword $(wildcard $(dir $(TAP_LEF))pmr_tap*fast*.lib))
endif

# floorplan
TOP_FLOORPLAN_DIR := $(CURDIR)/build/top_floorplan
TOP_NETLIST := $(TOP_SYNTH_DIR)/$(TOP_NAME).v
TOP_ASPECT := 1.6
# 96 tracks of 0.42 um, so that every partition pin on Metal3 and Metal5 meets a track
# of the top. With 40 um the second partition from the south sat 0.1 um off the tracks
# and the two above it 0.2 and 0.3 um, where no track crossed their pins.
TOP_CHANNEL := 40.32
TOP_INPUT_STRIP := 20
TOP_EDGE_MARGIN := 20
TOP_KEEPOUT_FRACTION := 0.2
TOP_FENCE_UTILIZATION := 0.58
TOP_TRUNK_LANE := 20
TOP_TRUNK_BUFFER := sg13g2_buf_16
TOP_CLOCK_PORT := clk
TOP_GRID_WIDTH := 10.0
TOP_GRID_PITCH := 75.6

# placement
TOP_PLACE_DIR := $(CURDIR)/build/top_place
TOP_SDC := $(CURDIR)/constraints/pmr_top.sdc
TOP_PORT_BUFFER := sg13g2_buf_4
# The global placer diverges near 16% overflow whatever its target (0.72 and 0.80 both
# revert to about iteration 400), and the detailed placer then packs the overlap into
# full rows: after the repairs of global route 204 of the fence's 480 bins of 40 um were over
# 90% full, most of them in the band where the tracking loop, the pitch estimator and
# the AXI registers meet, which is where global route overflowed. Routability-driven
# placement inflates the cells in congested bins, and timing-driven placement weights
# the critical nets, which leaves fewer repair buffers: at 0.80 with both, 28 bins over
# 90% after placement against 75 without them (scripts/fence_density.tcl), setup +0.317 ns against -0.081, and
# 503,436 um2 of own cells against 538,944.
TOP_PLACE_DENSITY := 0.80
export TOP_PLACE_ROUTABILITY := 1
export TOP_PLACE_TIMING := 1

# scan: the top's own chains are bits 32 to 39
TOP_SCAN_ENABLE := scan_en
TOP_SCAN_KEEP_OUT := u_core_reset/* u_core_reset_late/* u_axi_reset/*
TOP_SCAN_BITS := 32 33 34 35 36 37 38 39
TOP_CLOCK_PORTS := clk s_axi_aclk

# Electrical repair keeps three tenths of each slew and capacitance limit in hand for
# the step from estimated to extracted wires. With a fifth, sign-off read 9 pins up to
# 7% over the slew limit on long nets of the tracking loop.
export TOP_SLEW_MARGIN := 30
export TOP_CAP_MARGIN := 30

# Wires longer than this get repeaters whatever their slack. Status and read-back nets
# crossing the column ran over 0.8 mm from a single-strength driver and came to 1.8 ns
# of slew on the routed wires, while the estimate at global route still had slack. The
# repair tool puts the spacing of least delay for its strongest buffer at 1,625 um.
export TOP_MAX_WIRE_LENGTH := 1000

# Hold repair keeps this margin at every output port on top of the hold margin of its
# stage, so that hold at the ports does not hinge on the reference of the port budgets.
export TOP_OUTPUT_HOLD_MARGIN := 0.1

# Repair after the tree neither rebuffers nor splits loads. Both strung chains of up to
# forty buffers ahead of loads with slack, which later stages had to undo.
export TOP_SETUP_MOVES := unbuffer,sizeup,swap,clone
export TOP_SETUP_MARGIN := 0.1

# largest offset of a gated tree by useful skew, at any corner
export TOP_SKEW_LIMIT := 1.0
export TOP_HOLD_MARGIN := 0.05

# clock tree below the trunk. Liberty's fanout limit of 8 holds on clock nets too.
export TOP_CTS_DIR := $(CURDIR)/build/top_cts
export TOP_CTS_CLUSTER_SIZE := 8
export TOP_CTS_CLUSTER_DIAMETER := 60
export TOP_CTS_BUF_DISTANCE := 150
export TOP_CTS_SINK_BUFFER := sg13g2_buf_8
export TOP_CLOCK_SPLIT_BUFFER := sg13g2_buf_8
export TOP_CLOCK_REACH := 120
export TOP_CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export TOP_CLOCK_DELAY_BUFFER := sg13g2_buf_4

# routing
export TOP_ROUTE_DIR := $(CURDIR)/build/top_route
export TOP_FINAL_DIR := $(CURDIR)/build/top_final
export TOP_RESULT_DIR := $(CURDIR)/build/pmr_top
export TOP_MIN_LAYER := Metal2
export TOP_MAX_LAYER := TopMetal1
export TOP_CLOCK_MIN_LAYER := Metal3
export TOP_DIODE := sg13g2_antennanp
export TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export TOP_ANTENNA_ROUNDS := 3
