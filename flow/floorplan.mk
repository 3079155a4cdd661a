# ============================================================================
# floorplan.mk  Floorplan, pad ring and power grid settings
# ============================================================================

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
