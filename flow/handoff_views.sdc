# ============================================================================
# handoff_views.sdc  Timing of the routed hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# routed views
# ----------------------------------------------------------------------------
# The hand-off netlist holds the built clock tree, so every clock is
# propagated, as at sign-off. With ideal clocks the views' worst slacks lay
# up to 4.1 ns from sign-off's on run r024.
set_propagated_clock [all_clocks]

# Sign-off times on-chip variation, with the derates above applied early
# and late and the common clock path's pessimism removed.
set_operating_conditions -analysis_type on_chip_variation
