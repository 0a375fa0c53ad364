# =============================================================================
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# =============================================================================

export DESIGN_NAME     = meadowfoam
export DESIGN_NICKNAME = meadowfoam
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_DIR)/design.json

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Read in the order that design.json gives, so packages come first.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     := $(shell python3 -c 'import json, os, sys; root = sys.argv[2]; print(" ".join(os.path.join(root, name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) $(PROJECT_DIR))
export SDC_FILE           = $(PROJECT_DIR)/constraints/clocks_func.sdc

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIBS)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Map at the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# The default ABC script gives slow logic on this kit, and the area script
# maps for delay. ABC also leaves about one buffer in ten gates, which the
# floorplan stage removes before it counts the cell area.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695

# Keep every module so that placement regions can find a unit's cells by
# their instance path. Flat synthesis names only the registers after the RTL,
# and it merges the equal command registers of the ten BIST collars, which
# must each stay by their own macro.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# sg13g2_slgcp_1 stays on the platform's dont-use list. The clock_gate
# wrapper instantiates it, and ABC maps only around such cells.
export NUM_CORES = 8
