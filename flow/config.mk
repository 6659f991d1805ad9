# raton_rp3 synthesis settings for OpenROAD-flow-scripts

RATON_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RATON_BUILD ?= $(RATON_ROOT)/build/flow

export DESIGN_NAME = raton_rp3
export DESIGN_NICKNAME = raton_rp3
export PLATFORM = sky130hd

# sources, package first
export VERILOG_FILES = $(RATON_ROOT)/rtl/rp3_pkg.sv \
  $(filter-out %/rp3_pkg.sv,$(sort $(wildcard $(RATON_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(RATON_ROOT)/constraints/raton_rp3.flow.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 \
  sky130_sram_1kbyte_1rw1r_32x256_8 \
  sky130_sram_1kbyte_1rw1r_8x1024_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(RATON_BUILD)/macros/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(RATON_BUILD)/macros/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# Map at the slow corner. The platform assigns LIB_FILES after this file is read, so override it.
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export CORNERS = slow fast
override export LIB_FILES = $(SLOW_LIB_FILES)

# Flat synthesis. ABC_AREA = 1 selects the flow's area script, whose mapping targets the clock period. On one
# floorplan it placed with core_clk setup at +0.53 ns, where the speed script gave -0.47 ns (run abc-speed-1).
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = .
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 65536

# signals on met1 to met4, grid on met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
