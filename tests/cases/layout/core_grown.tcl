# ============================================================================
# core_grown.tcl  Core widened by 300 um to the east
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

$core set_xhi [expr {[$core xMax] + 300 * $dbu}]
$block setCoreArea $core
