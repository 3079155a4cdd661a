# ============================================================================
# cts.mk  Clock tree and repair margins
# ============================================================================

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------
# Buffers: sg13g2_buf_8 on trunks and branches and sg13g2_buf_4 at the
# leaves; without a list the builder took sg13g2_buf_16 for every one of
# 2,487 buffers, 93.5% of the clock power (r019, make clock-power). No dummy
# loads: they took 0.59 mW and balanced nothing that the branch balance of
# clock_branch.tcl does not.
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most, and the trunks from the root gates to their units are
# buffered every 150 um. The hook balances the root-gate trees against the
# free registers and repairs setup.
# The tree's nets keep the default rule: with double spacing the router
# took the rule off one group of clock nets after another round the macro
# column, each after thirty iterations (r004).
export CTS_ARGS = -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
                  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load \
                  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 150
# Parasitics that the tree's branch and group balance reads: placement or
# global_route (flow/clock_balance.tcl gives the figures of each).
export CLOCK_BALANCE_ON       = placement
# Clock buffers at the open end of each macro channel ahead of the tree
# (flow/clock_channels.tcl), 0 or 1. On global routes the working-store
# group's skew rose to 1.46 ns and the insertion to 3.91 ns (trial t25),
# so it is off.
export CLOCK_CHANNEL_BUFFERS  = 0
export PRE_CTS_TCL            = $(if $(filter 1,$(CLOCK_CHANNEL_BUFFERS)),$(FLOW_DIR)/clock_channels.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl

# A hold margin of 0.1 ns covers the step from placement parasitics to
# extracted ones.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05
