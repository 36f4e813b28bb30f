# ORFS synthesis of dmm_top, which the OpenROAD stages beside this file take over
DMM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = dmm_top
export DESIGN_NICKNAME = dmm

# sources
DMM_FILES ?= $(DMM_ROOT)/rtl/files.f
DMM_SOURCES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(DMM_FILES))
export VERILOG_FILES = $(filter-out %fakeram_256x64.v %fakeram7_64x256.v %fakeram7_64x256.sv, \
    $(foreach file,$(DMM_SOURCES),$(if $(filter /%,$(file)),$(file),$(if $(wildcard $(DMM_ROOT)/$(file)),$(DMM_ROOT)/$(file),$(DMM_ROOT)/rtl/$(file)))))
export SYNTH_HDL_FRONTEND = slang
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# Synthesis sees only the clocks. The stages and sign-off read constraints/.
export SDC_FILE = $(DMM_ROOT)/flow/synth.sdc

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# cells and corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and multipliers through ABC rather than the FAx1/HAxp5 map, which misses 1 ns at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# The netlist is flat: scan and placement work on leaf cells.
export SYNTH_HIERARCHICAL = 0
