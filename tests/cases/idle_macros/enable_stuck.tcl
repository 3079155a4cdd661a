# ============================================================================
# enable_stuck.tcl  Idle fault: a working-store macro enable held high
# ============================================================================

# The MEN pin of the first working-store macro is tied high, as a macro
# enable that never falls would leave it.
read_db $::env(BAD_IN_ODB)
set block [ord::get_db_block]

set macro ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    puts "BAD FAIL no working-store macro"
    exit 1
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] bad_men_tie]
set net [odb::dbNet_create $block bad_men_high]
[$tie findITerm L_HI] connect $net
set men [$macro findITerm A_MEN]
$men disconnect
$men connect $net
puts "BAD A_MEN of [$macro getName] tied high"

write_verilog $::env(BAD_OUT_NETLIST)
