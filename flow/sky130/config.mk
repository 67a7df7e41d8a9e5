SKY130_TOP := pmr_top
SKY130_DIR := $(CURDIR)/build/sky130

SKY130_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SKY130_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# shared rtl with the sky130 wrappers, sram models read as black boxes
SKY130_RTL := $(sort $(wildcard $(CURDIR)/rtl/*.sv)) \
              $(sort $(wildcard $(CURDIR)/rtl/kit/sky130/*.sv)) \
              $(foreach m,$(SKY130_SRAMS),$(SKY130_SRAM_DIR)/verilog/$(m).v)

SKY130_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SKY130_ADDER_MAP := $(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
SKY130_PERIOD_PS := 8695
SKY130_DONT_USE := *__probe_p_* *__probec_p_* *__lpflow_*

# kinds that the cell count keeps apart
SKY130_BUFFERS := *__buf_* *__clkbuf_* *__dlygate* *__dlymetal*
SKY130_TIES := *__conb_*
SKY130_CLOCK_GATES := *__sdlclkp_*
SKY130_LATCHES := *__dlx* *__dlr* *__dlclkp_*
