# ============================================================================
# eco_hold.tcl  Routed timing repair that moves no start cell
# ============================================================================

# The release 1.2 ECO keeps every cell of release 1.1.1 where it is, so the
# release flow's repair session runs with its legaliser wrapped: the cells
# that the session has neither added nor resized are locked, and where a
# new or resized cell finds no room the decaps beside it give way, widening
# from three to twelve times its width.
rename detailed_placement eco_legalise

proc detailed_placement {args} {
    global cells_before block
    set held {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state_of $inst]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        } elseif {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    set status 1
    foreach factor {0 3 6 12} {
        if {$factor > 0} {
            clear_decaps $changed $factor
        }
        set status [catch {eco_legalise {*}$args} message]
        if {!$status} {
            break
        }
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        return -code error $message
    }
}

proc clear_decaps {cells factor} {
    global block
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
    }
    set cleared 0
    foreach inst $cells {
        set box [$inst getBBox]
        set reach [expr {$factor * ([$box xMax] - [$box xMin])}]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        set kept {}
        foreach decap [dict get $rows [$box yMin]] {
            set decap_box [$decap getBBox]
            if {[$decap_box xMax] > [$box xMin] - $reach && [$decap_box xMin] < [$box xMax] + $reach} {
                odb::dbInst_destroy $decap
                incr cleared
            } else {
                lappend kept $decap
            }
        }
        dict set rows [$box yMin] $kept
    }
    puts "ECO: $cleared decaps give way at $factor times the width of [llength $cells] cells"
}

source [file join [file dirname [info script]] eco.tcl]
