# ============================================================================
# handoff_netlist.tcl  Final netlists and LEF abstract of the chip
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set design  $::env(DESIGN_NAME)
set folder  $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
# Liberty tells the logic cells from the physical ones, such as fill, I/O
# filler and bond pads, which the netlists leave out. Antenna diodes stay,
# since they have a Liberty model and load their nets: without them the
# SPEF's nets that hold a diode did not match the netlist (r019: 21 nets
# left unannotated).
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set physical {}
set unmodelled {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set modelled [expr {[has_signal_pins $master] && [has_liberty_cell $master]}]
    if {([is_physical_only_master $master] && !$modelled) || (![has_signal_pins $master] && ![has_liberty_cell $master])} {
        lappend physical [$master getName]
    } elseif {![has_liberty_cell $master]} {
        lappend unmodelled [$master getName]
    }
}
if {[llength $unmodelled] > 0} {
    error "handoff: no Liberty for [join $unmodelled {, }]"
}

# ----------------------------------------------------------------------------
# views
# ----------------------------------------------------------------------------
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $folder/${design}_pg.v
write_abstract_lef -bloat_occupied_layers $folder/$design.lef

puts "handoff: database $::env(RESULTS_DIR)/6_final.odb"
puts "handoff: left out of the netlists: [join $physical {, }]"
puts "handoff: wrote $design.v, ${design}_pg.v and $design.lef in $folder"
