# ============================================================================
# decap.tcl  Decoupling cells in the free rows before detailed routing
# ============================================================================

# Decaps placed after routing meet its Metal1 and break the kit's Metal1
# spacing, while placed before it they are routed round. Gaps of an odd
# number of sites take a plain filler as well, since the placer must close
# every gap.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts "Decaps: $decaps placed"
