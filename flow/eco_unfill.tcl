# ============================================================================
# eco_unfill.tcl  The first ECO round's database without its fillers
# ============================================================================

# The ECO route places fillers and joins them to the supplies. A repair
# session takes the fillers away after it has read the parasitics, and
# with fillers on the supply nets that leaves the estimator's state
# inconsistent (EST-0104 in repair_design on r016's first-round database).
# The second round therefore starts from a copy without fillers; the ECO
# route places them again.
read_db $::env(ECO_INPUT)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "ECO: $removed fillers taken away"
write_db $::env(ECO_OUTPUT)
