# ============================================================================
# group_late.tcl  One root-gate group made late by three delay cells
# ============================================================================

# Three delay cells ahead of the reset unit's root gate put its group about
# 1.8 ns behind the others, so the group means spread past 0.3 ns.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set gate   [$block findInst u_core/u_clkrst/u_gate_res/u_gate]
set pin    [$gate findITerm CLK]
lassign [$gate getLocation] x y
for {set step 0} {$step < 3} {incr step} {
    set net    [$pin getNet]
    set cell   [odb::dbInst_create $block $master group_late_$step]
    set output [odb::dbNet_create $block group_late_net_$step]
    $output setSigType CLOCK
    $pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $pin connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
