# ============================================================================
# global_route.tcl  Global route and antenna repair of the built tree
# ============================================================================

# The flow's own step reroutes after a power-recovery pass without allowing
# congestion, and so stops on any overflow left after its iterations. This
# step routes once, repairs antennas and leaves what overflow remains to
# detailed routing, which reports it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
# setup repair on global-route parasitics
# ----------------------------------------------------------------------------
# The step runs with the slow corner alone. Long nets in the east column
# read about 1.8 ns slower here than on placement parasitics (r009), mostly
# single gates left driving several hundred microns.
source [file join [file dirname [info script]] channel_buffers.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
keep_buffers_in_channels
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Chained rebuffers are left in: removing a buffer while the router holds
# its nets stops the session (signal 11 in GlobalRouter::removeNet).
repair_timing_helper -setup -skip_buffer_removal
keep_buffers_in_channels
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

# Hold at the slow corner, where the macros' hold times are longest, on the
# routed estimates. The fast corner and the test modes were repaired at the
# tree stage and are finished on the routed database.
estimate_parasitics -global_routing
repair_timing_helper -hold -skip_buffer_removal
keep_buffers_in_channels
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt

# ----------------------------------------------------------------------------
# antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# timing on global-route parasitics
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
