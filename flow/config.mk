# ==============================================================================
# config.mk
# ORFS synthesis settings for cfp_chip
# ==============================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON      ?= python3

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME        = cfp_chip
export DESIGN_NICKNAME    = cfp_chip
export PLATFORM           = ihp-sg13g2
export NUM_CORES          = 8

export VERILOG_FILES     ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json))
export VERILOG_TOP_PARAMS = LATERAL_TAPS 3
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# The platform adds the I/O cell and bond pad views only when a footprint
# script is named. The pad ring is built by the project's own stage.
export FOOTPRINT_TCL        = $(PROJECT_DIR)/flow/pads.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 1
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1
# The netlist keeps no source-file attributes, whose paths name the folder
# of the checkout, so that its checksum is the same in every checkout.
export SYNTH_REPEATABLE_BUILD = 1
export DONT_BUFFER_PORTS    = 1

# ABC takes input pads for buffers unless they are barred.
export DONT_USE_CELLS      += sg13g2_IOPad*

# The weight and phasor tables of each lane are constant ROMs of up to 5,632
# bits that map to gates. Every RAM of the design is a macro.
export SYNTH_MEMORY_MAX_BITS = 8192

# ------------------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
