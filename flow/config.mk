# Palette-EP synthesis in ORFS

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PDK_ROOT ?= /opt/pdk

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = palette_ep
export DESIGN_NICKNAME = palette_ep

# Sources and macros as design.json lists them
read_design = import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))
DESIGN_FILES := $(shell python3 -c '$(read_design)' $(PROJECT_DIR)/design.json files)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/palette_ep_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# SRAM views, read in place from the PDK
MACROS := $(shell python3 -c '$(read_design)' $(PROJECT_DIR)/design.json macros)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)

# Map at the slow corner, where the block is signed off
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Area script, which maps for delay here; its buffers are removed at the floorplan
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Every flop maps to sg13g2_dfrbpq_1, whose scan twin is sg13g2_sdfrbpq_1
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Clock gates inferred on registers that share an enable
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 8
