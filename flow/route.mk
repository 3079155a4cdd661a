# ============================================================================
# route.mk  Global and detailed routing settings
# ============================================================================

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
