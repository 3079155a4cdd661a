# ============================================================================
# mode_repair.tcl  Hold or setup repair of one mode at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] unchain.tcl]
source [file join [file dirname [info script]] channel_buffers.tcl]

# Each session loads one corner and one mode. Hold is repaired at the fast
# corner under each mode's constraints, since shift paths end on the scan
# inputs and clk also reaches the sample and ring domains through the test
# clock muxes in shift mode, and the BIST constraints switch every macro to
# its BIST port. Setup and hold are then repaired at the slow corner. One mode's
# clocks and case analysis cannot be taken back in a session, hence one
# session each.
set mode   $::env(REPAIR_MODE)
set kind   $::env(REPAIR_KIND)
set input  $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(LAYER_PARASITICS_FILE)
read_sdc [file join [file dirname $::env(SDC_FILE)] leola_mud_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
puts "Repair: $kind in $mode mode at corner $::env(CORNERS)"
report_worst_slack -min
report_worst_slack -max

# The slow session repairs setup, and the hold that the slow corner sees,
# without removing the hold buffers of the fast sessions.
if {$kind eq "hold"} {
    repair_timing_helper -hold
} else {
    repair_design_helper
    remove_rebuffer_chains
    repair_timing_helper -skip_buffer_removal
    remove_rebuffer_chains
}
keep_buffers_in_channels

detailed_placement
puts "Placement violations after $mode $kind repair: [check_placement -verbose]"
global_connect

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $output
