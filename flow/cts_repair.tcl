# ============================================================================
# cts_repair.tcl  Tree balance and timing repair after the clock tree
# ============================================================================

# The flow's own repair after the tree is skipped. Here the root-gate trees
# are balanced, and setup and hold are repaired on propagated clocks with
# both corners loaded, so that hold buffers go where setup allows them.
source [file join [file dirname $::env(POST_CTS_TCL)] clock_straighten.tcl]
straighten_clock_buffers 100
source [file join [file dirname $::env(POST_CTS_TCL)] clock_split.tcl]
# A copy adds a load to the buffer above it, which a round may already have
# passed (r015: one buffer left with 9 loads after three rounds), so rounds
# go on until one makes no copy.
for {set round 1} {$round <= 10} {incr round} {
    if {[catch {split_clock_buffers 8 150} clones]} {
        puts $::errorInfo
        error $clones
    }
    if {$clones == 0} {
        break
    }
}
source [file join [file dirname $::env(POST_CTS_TCL)] clock_balance.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] unchain.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] channel_buffers.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With both corners loaded, the divided and forwarded clocks take the slow
# latency up to the divider at the fast corner too, and their hold would be
# over-repaired. Their hold is left to the session with the fast corner
# alone that follows (mode_repair.tcl). This holds in the flow only.
set divided_clocks [get_clocks {sym_clk_div sym_clk}]
set_false_path -hold -to   $divided_clocks
set_false_path -hold -from $divided_clocks

repair_timing_helper
remove_rebuffer_chains
keep_buffers_in_channels

detailed_placement
puts "Placement violations after clock-tree repair: [check_placement -verbose]"
global_connect

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
