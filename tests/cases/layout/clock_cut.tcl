# ============================================================================
# clock_cut.tcl  Interval-tracker flops left without a clock
# ============================================================================

set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match u_core/u_seq/u_ival/* [$inst getName]]
        && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
    }
}
