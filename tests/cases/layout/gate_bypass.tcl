# ============================================================================
# gate_bypass.tcl  Engine flops moved onto the ungated core clock
# ============================================================================

set block  [ord::get_db_block]
set source [[[$block findInst u_core/u_clkrst/u_gate_eng/u_gate] findITerm CLK] getNet]

foreach inst [$block getInsts] {
    if {[string match u_core/u_xform/* [$inst getName]]
        && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $source
    }
}
