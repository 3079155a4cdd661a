# ============================================================================
# eco.tcl  Timing repair of the routed design, one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Each session loads one corner and one mode, as at the tree stage, and
# times the routed wires from their extraction. Only the nets whose pins
# the repair changes or moves lose their wires, and the router then routes
# those alone.
set mode   $::env(ECO_MODE)
set kind   $::env(ECO_KIND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc [file join [file dirname $::env(SDC_FILE)] leola_mud_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: $kind in $mode mode at corner $::env(CORNERS)"
report_worst_slack -min
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [llength [$net getITerms]]
    }
    return $pins
}

# The plain fillers make room for the repair. The decaps are fixed and stay,
# since they were placed before routing and the wires run round them.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set cells_before [cell_state $block]
set pins_before  [net_pins $block]
global_route -start_incremental

# At the slow corner setup and hold are repaired together, since the
# macros' hold times are longest there (up to 1.05 ns).
if {$kind eq "hold"} {
    repair_timing_helper -hold
} else {
    repair_design_helper
    repair_timing_helper -skip_buffer_removal
}
detailed_placement

# A net loses its wires when a cell on it was added, resized or moved, or
# when its pin count changed.
set cells_after [cell_state $block]
set rewire {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewire [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewire $name $net
        }
    }
}
dict for {name net} $rewire {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $rewire] nets rerouted"

global_route -end_incremental -allow_congestion
set drc_report $::env(REPORTS_DIR)/eco_${kind}_${mode}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max
report_tns
write_db $output
