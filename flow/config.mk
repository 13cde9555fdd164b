export DESIGN_NAME = hinterland_lwr
export PLATFORM = ihp-sg13g2

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

# SOURCES
# The Makefile passes the files that design.json lists, package first.
export VERILOG_FILES ?= $(addprefix $(REPO_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(REPO_DIR)/design.json"))["files"]))'))
export SDC_FILE ?= $(REPO_DIR)/constraints/hinterland_lwr_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# SYNTHESIS
# Mapping against the slow corner, which sets the clock.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
# Flops map to sg13g2_dfrbp_1, which scan insertion turns into sg13g2_sdfrbp_1.
export DONT_USE_CELLS += sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
# ABC sizes for the clk_core period, which holds nearly all logic; clk_smp
# paths are a register deep.
export ABC_CLOCK_PERIOD_IN_PS = 10000

# ROUTING
# Signals and clocks on Metal2 to Metal5; the grid adds TopMetal1, and
# TopMetal2 belongs to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Clock nets on Metal4 and Metal5 only, a quarter of Metal2's resistance.
export MIN_CLOCK_ROUTING_LAYER = Metal4
