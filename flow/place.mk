# ============================================================================
# place.mk  Placement settings
# ============================================================================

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
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/region_release.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/detail_place.tcl

# Slew and capacitance are repaired to 80% of their limits from placement
# on, since routing and coupling add to every estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
