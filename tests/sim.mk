# simulations: four-state check after reset, sky130 netlist against the IHP RTL

SIM_DIR ?= $(CURDIR)/build/sim_checks
SIM_CPUS ?= 12-13
SIM_JOBS ?= 2
SIM_PIN = taskset -c $(SIM_CPUS)
SIM_PERIOD_NS ?= 8.695
SIM_RUNS ?= workload loop core_reset axi_reset edges profile overlength registers tracking protocol readout_lead spacing

SIM_IHP_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_IHP_MODELS := $(foreach model,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
                    RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SIM_IHP_REF)/sg13g2_sram/verilog/$(model).v) \
                  $(SIM_IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_IHP_RTL := $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(sort $(wildcard $(CURDIR)/rtl/kit/ihp/*.sv))

SIM_SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                      $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_SKY130_SRAMS := $(foreach macro,$(SKY130_SRAMS),$(SIM_DIR)/sky130_models/$(macro).v)

.PHONY: four-state sky130-bench

# Four-state, Icarus. The RTL list can be pointed at edited copies of single files.
# Every input is unknown before reset, so the wrappers' assertions count only from the
# first checked cycle.
FOUR_STATE_DIR := $(SIM_DIR)/four_state
FOUR_STATE_RTL ?= $(SIM_IHP_RTL)

four-state:
	mkdir -p $(FOUR_STATE_DIR)
	$(SIM_PIN) iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $(FOUR_STATE_DIR)/bench.vvp \
	    tb/four_state_tb.sv $(FOUR_STATE_RTL) $(SIM_IHP_MODELS) 2> $(FOUR_STATE_DIR)/build.log \
	    || { grep -v sorry $(FOUR_STATE_DIR)/build.log | head -20; exit 1; }
	$(SIM_PIN) vvp -n $(FOUR_STATE_DIR)/bench.vvp > $(FOUR_STATE_DIR)/run.log 2>&1
	@grep -E '^(core outputs|AXI outputs|coefficients|tap |four-state|FOUR-STATE|EVENTS|PITCH)' $(FOUR_STATE_DIR)/run.log
	@if sed -n '/^core outputs checked/,$$p' $(FOUR_STATE_DIR)/run.log | grep -q '^ERROR'; then \
	    sed -n '/^core outputs checked/,$$p' $(FOUR_STATE_DIR)/run.log | grep -A1 '^ERROR' | head -20; \
	    echo "four-state: FAIL, see $(FOUR_STATE_DIR)/run.log"; exit 1; fi
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log \
	    || { echo "four-state: FAIL, see $(FOUR_STATE_DIR)/run.log"; exit 1; }
	@echo "four-state: PASS"

# sky130 netlist against the IHP RTL, on the top-level testbench, Verilator
SIM_VERILATOR = $(SIM_PIN) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL -DUNIT_DELAY= --top-module pmr_tb -o bench \
    --x-initial unique --x-assign unique --build-jobs $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SIM_RTL_BENCH := $(SIM_DIR)/ihp_rtl/bench
SIM_NETLIST_BENCH := $(SIM_DIR)/sky130_netlist/bench
SIM_SKY130_BENCH_DIR := $(SIM_DIR)/sky130_bench

$(SIM_RTL_BENCH): tb/pmr_tb.sv $(SIM_IHP_RTL) tests/sim.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SIM_VERILATOR) --Mdir $(@D) tb/pmr_tb.sv $(SIM_IHP_RTL) $(SIM_IHP_MODELS) > $(@D)/build.log 2>&1 \
	    || { grep '%Error' $(@D)/build.log | head -20; exit 1; }

# The OpenRAM models print every access, and the netlist sets their VERBOSE to 1, so
# the prints are switched off in a copy. Timing and function stay the kit's.
$(SIM_DIR)/sky130_models/%.v: $(SKY130_SRAM_DIR)/verilog/%.v
	mkdir -p $(@D)
	sed "s/ && VERBOSE )/ \&\& 1'b0 )/" $< > $@
	test $$(grep -c "&& 1'b0 )" $@) = 3

# Verilator updates the outputs of the kit's sequential primitives at once, so the flops
# come from tb/ and the kit's cells are read as a library behind them.
$(SIM_NETLIST_BENCH): tb/pmr_tb.sv tb/sky130_flop_models.v $(SKY130_DIR)/$(SKY130_TOP).v $(SIM_SKY130_SRAMS) tests/sim.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SIM_VERILATOR) --Mdir $(@D) tb/pmr_tb.sv $(SKY130_DIR)/$(SKY130_TOP).v $(SIM_SKY130_SRAMS) \
	    tb/sky130_flop_models.v $(addprefix -v ,$(SIM_SKY130_CELLS)) > $(@D)/build.log 2>&1 \
	    || { grep '%Error' $(@D)/build.log | head -20; exit 1; }

sky130-bench: $(SIM_RTL_BENCH) $(SIM_NETLIST_BENCH)
	mkdir -p $(SIM_SKY130_BENCH_DIR)
	@status=0; \
	for run in $(SIM_RUNS); do \
	    start=$$(date +%s); \
	    $(SIM_PIN) $(SIM_RTL_BENCH) +verilator+seed+1 +test=$$run +trace +period_ns=$(SIM_PERIOD_NS) \
	        > $(SIM_SKY130_BENCH_DIR)/$$run.rtl.log 2>&1 & \
	    $(SIM_PIN) $(SIM_NETLIST_BENCH) +verilator+seed+1 +test=$$run +trace +period_ns=$(SIM_PERIOD_NS) \
	        > $(SIM_SKY130_BENCH_DIR)/$$run.netlist.log 2>&1; \
	    wait; \
	    $(PYTHON) scripts/compare_traces.py --name "$$run ($$(( $$(date +%s) - start )) s)" \
	        $(SIM_SKY130_BENCH_DIR)/$$run.rtl.log $(SIM_SKY130_BENCH_DIR)/$$run.netlist.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "sky130-bench: PASS"; else echo "sky130-bench: FAIL"; fi; \
	exit $$status
