# ============================================================================
# grt_layers.tcl  Global-route capacity for the routed design
# ============================================================================

# Placement reads the capacity set at the floorplan (fastroute.tcl). The
# router itself keeps more, since the nets that round the macro column need
# room for their detours. With 0.65, 0.5 and 0.15 the trial route of the
# placed design ended with 6,654 overflows after thirty iterations, and with
# the values below 372 after fewer.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

