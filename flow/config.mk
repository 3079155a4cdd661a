# ============================================================================
# config.mk  Flow settings of the Leola-MUD chip
# ============================================================================

DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(DESIGN_ROOT)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIB_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
IO_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = leola_mud
export DESIGN_NICKNAME = leola_mud
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES  ?= $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.v))
export SDC_FILE        = $(DESIGN_ROOT)/constraints/leola_mud_func.sdc
export NUM_CORES       = 8

MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist \
         RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

# ----------------------------------------------------------------------------
# corners
# ----------------------------------------------------------------------------
# The same Liberty as sign-off reads: the platform's copy of the cell
# library, and the kit's own views of the SRAMs and the pads.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                        $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# shared by every stage
# ----------------------------------------------------------------------------
# Input pads would otherwise serve ABC and the resizer as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# the kit's clock gate with a test enable, for synthesis and scan
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1

# Wire RC per layer, fitted to sign-off's extraction, for every estimate.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# stages
# ----------------------------------------------------------------------------
# Each stage's settings stand in a file of their own, so that a change to
# one reruns that stage and those after it.
include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
