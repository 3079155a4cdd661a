# ============================================================================
# clock_place.tcl  Unit root clock gates placed for global placement
# ============================================================================

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set site_dbu [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set dbu      [$block getDbUnitsPerMicron]

# The gates stay inside the south band's region, whose east edge is the
# macro column's.
set region [$block findRegion south_band]
if {$region eq "NULL"} {
    utl::error FLW 933 "no south band region"
}
set region_x1 [[lindex [$region getBoundaries] 0] xMax]

# The unit root gates stand side by side in the band, where clk enters the
# core above its pad, while the sinks are placed. Once they are, the gates
# move to the centre of their sinks (region_release.tcl).
set clock_pad [$block findInst u_pad_clk]
if {$clock_pad eq "NULL"} {
    utl::error FLW 932 "no clock pad u_pad_clk"
}
set root_gates [lsort [lmap inst [$block getInsts] {
    expr {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]] ? [$inst getName] : [continue]}
}]]
set gate_row [lindex [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [lmap row [$block getRows] {
    expr {[[$row getBBox] yMin] > [$core yMin] ? $row : [continue]}
}]] 0]
set gates_width 0
foreach name $root_gates {
    incr gates_width [expr {[[[$block findInst $name] getMaster] getWidth] + $site_dbu}]
}
set pad_centre [expr {([[$clock_pad getBBox] xMin] + [[$clock_pad getBBox] xMax]) / 2}]
set gate_x [expr {min($pad_centre, $region_x1 - $gates_width)}]
set gate_x [expr {[$core xMin] + ($gate_x - [$core xMin]) / $site_dbu * $site_dbu}]
set gate_y [[$gate_row getBBox] yMin]
foreach name $root_gates {
    set inst [$block findInst $name]
    $inst setOrient [$gate_row getOrient]
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus FIRM
    set gate_x [expr {$gate_x + [[$inst getMaster] getWidth] + $site_dbu}]
}
puts [format "Clock: %d root clock gates at y %.2f um, ending at x %.2f um" \
    [llength $root_gates] [expr {double($gate_y) / $dbu}] [expr {double($gate_x) / $dbu}]]
