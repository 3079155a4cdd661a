# ============================================================================
# config.mk  Flow settings of the Leola-MUD chip
# ============================================================================

DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(DESIGN_ROOT)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LIB_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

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
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                        $(LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS     = 1

# Input pads would otherwise serve ABC and the resizer as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# second-level clock gates and their smallest register group
export SYNTH_CLOCK_GATE      = sg13g2_slgcp_1
export SYNTH_CLOCK_GATE_MIN  = 4

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pad.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export DONT_BUFFER_PORTS  = 1

# The allowance covers the tree, the hold and repair buffers and the tie
# cells that the core must hold at 56%. At 0.18 the core was 58.0% full
# after the tree (r006).
export FLOORPLAN_UTILIZATION = 0.56
export FLOORPLAN_ALLOWANCE   = 0.25
export FLOORPLAN_CORE_MARGIN = 40

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/clock_place.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
# Placement is driven by wire length and routability alone, since timing-driven
# global placement stops on an assertion in the timer of this OpenROAD build.
# Timing is repaired in the resize step that follows and once more after
# legalisation.
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/region_release.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/detail_place.tcl

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most, and the trunks from the root gates to their units are
# buffered every 150 um. The hook balances the root-gate trees against the
# free registers and repairs setup.
# The tree's nets keep the default rule: with double spacing the router
# took the rule off one group of clock nets after another round the macro
# column, each after thirty iterations (r004).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# A hold margin of 0.1 ns covers the step from placement parasitics to
# extracted ones.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05

# ----------------------------------------------------------------------------
# routing stages
# ----------------------------------------------------------------------------
# Repair at global route would see the divided clock with both corners
# loaded, so timing is closed at the tree stage and by the routed ECO.
export SKIP_INCREMENTAL_REPAIR     = 1
export PRE_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/grt_layers.tcl
# What overflow is left after thirty iterations is for detailed routing to
# clear, rather than a stop.
export GLOBAL_ROUTE_ARGS           = -congestion_iterations 30 -congestion_report_iter_step 5 \
                                     -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/decap.tcl
export FILL_CELLS                  = sg13g2_fill_2 sg13g2_fill_1
export SKIP_REPORT_METRICS         = 1
