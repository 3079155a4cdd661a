# ============================================================================
# decap.tcl  Decoupling cells in the free rows before detailed routing
# ============================================================================

# Decaps placed after routing meet its Metal1 and break the kit's Metal1
# spacing, while placed before it they are routed round. They take at most
# the part of each gap beyond its first eight sites, since the antenna diodes
# after routing and the routed ECO need free sites beside the cells (r009:
# with every gap filled, the diodes could not be placed, DPL-0036). Plain
# fillers close the gaps after routing.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_decap_8]
set keep   8

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_width [$master getWidth]

# placed cells by row, as x intervals, and the macros
set cells_by_row [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isPad]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set placed 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set orient [$row getOrient]
    set spans  {}
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$my0 < [$box yMax] && $my1 > $y && $mx1 > [$box xMin] && $mx0 < [$box xMax]} {
            lappend spans [list $mx0 $mx1]
        }
    }
    if {[dict exists $cells_by_row $y]} {
        foreach span [dict get $cells_by_row $y] {
            if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
                lappend spans $span
            }
        }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list [$box xMax] [$box xMax]]
    set x [$box xMin]
    foreach span $spans {
        lassign $span x0 x1
        set x [expr {[$box xMin] + ($x - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
        set gap_sites [expr {($x0 - $x) / $site_width}]
        set count [expr {($gap_sites - $keep) * $site_width / $decap_width}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master DECAP_$placed]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $keep * $site_width + $index * $decap_width}] $y
            $inst setPlacementStatus FIRM
            incr placed
        }
        set x [expr {max($x, $x1)}]
    }
}
global_connect
puts "Decaps: $placed placed"
