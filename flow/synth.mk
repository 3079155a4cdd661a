# ============================================================================
# synth.mk  Synthesis settings
# ============================================================================

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7518
export REMOVE_ABC_BUFFERS     = 1

# second-level clock gates and their smallest register group
export SYNTH_CLOCK_GATE_MIN  = 4
