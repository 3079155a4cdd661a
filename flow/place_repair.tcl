# ============================================================================
# place_repair.tcl  Setup repair of the globally placed design
# ============================================================================

# repair_design before this hook only mends slew, capacitance and fanout, and
# leaves unit-size drivers on long placed nets. Timing is repaired here, on
# placement parasitics, and detailed placement legalises the changes after.
# Long nets are buffered first, since weak gates left on them gave slews
# of 2 ns and more into the port registers.
estimate_parasitics -placement
# test_mode is constant under the functional case analysis, and the
# resizer passes constant nets over, which left test_mode's pad driving 59
# loads at a 2 ns slew (r013). Its case analysis is lifted for the repair.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing_helper -setup

report_tns
report_wns

source [file join [file dirname $::env(POST_RESIZE_TCL)] channel_buffers.tcl]
keep_buffers_in_channels
