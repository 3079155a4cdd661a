# ============================================================================
# eco_route.tcl  Detailed route of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The repair sessions leave the nets that they changed without wires and
# with new global routes. The router keeps every other wire and lays these.
read_db $::env(ECO_INPUT)

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Rerouted nets can break the antenna rules again. Each round of diodes
# costs a detailed route of the whole die (18 minutes at four threads), so
# nets within 20% of the limit get their diodes in the same round.
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $drc_report -verbose 1
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
