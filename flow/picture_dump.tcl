# ============================================================================
# picture_dump.tcl  Instance outlines by unit for the run pictures
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(PICTURE_DUMP) w]

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# A cell's unit is the second level of its name (u_core/u_dec/...), and
# cells outside the core are named by their kind.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *fill* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set parts [split $name /]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[$master isPad] || [string match sg13g2_Filler* [$master getName]] || [string match bondpad* [$master getName]]} {
        set unit pad
    } elseif {[lindex $parts 0] eq "u_core" && [llength $parts] > 2} {
        set unit [lindex $parts 1]
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
