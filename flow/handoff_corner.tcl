# ============================================================================
# handoff_corner.tcl  Parasitics and timing model of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set corner    $::env(HANDOFF_CORNER)
set design    $::env(DESIGN_NAME)
set folder    $::env(HANDOFF_DIR)
set libraries "[string toupper $corner]_LIB_FILES"

# ----------------------------------------------------------------------------
# design at this corner alone
# ----------------------------------------------------------------------------
# One corner a session, since with several loaded a fast model takes the
# slow corner's clock-to-output.
if {![info exists ::env($libraries)]} {
    error "handoff: $libraries is not set, so corner $corner has no Liberty"
}
foreach lib $::env($libraries) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set unmodelled {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {![is_physical_only_master $master] && [has_signal_pins $master] && ![has_liberty_cell $master]} {
        lappend unmodelled [$master getName]
    }
}
if {[llength $unmodelled] > 0} {
    error "handoff: no $corner Liberty for [join $unmodelled {, }]"
}

read_sdc $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------
# The extraction rules hold a single nominal model. Sign-off scales the
# capacitance, ground and coupling alike, by corner and keeps the
# resistance. Its SPEF carries the scale in the capacitance unit, and these
# carry it in the values, so that every reader times each corner as
# sign-off does.
source [file dirname [info script]]/signoff_rc.tcl
foreach {layer ohms} $signoff_via_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set capacitance_scale [dict get $signoff_cap_unit $corner]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $folder/${design}_$corner.spef
read_spef $folder/${design}_$corner.spef

# ----------------------------------------------------------------------------
# timing model
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib

puts "handoff: corner $corner, Liberty [join [lmap lib $::env($libraries) {file tail $lib}] {, }]"
puts "handoff: capacitance scaled by $capacitance_scale"
puts "handoff: model constraints [file tail $::env(HANDOFF_SDC)], database $::env(RESULTS_DIR)/6_final.odb"
puts "handoff: wrote ${design}_$corner.spef and ${design}_$corner.lib in $folder"
