# ============================================================================
# eco_hold.tcl  Routed timing repair that moves no start cell
# ============================================================================

# The release 1.2 ECO keeps every cell of release 1.1.1 where it is, so the
# release flow's repair session runs with its legaliser wrapped: the cells
# that the session has neither added nor resized are locked, and where a
# new or resized cell finds no room the decaps beside it give way, widening
# from three to twelve times its width. Every start cell keeps its start
# place, and a resized one that still does not fit takes its start master
# back.
rename detailed_placement eco_legalise

proc detailed_placement {args} {
    global cells_before block

    # A start cell that the session resized keeps its start place too: the
    # release flow's channel step moves a resized buffer, and r028's second
    # round then took four buffers of the pad reset's tree up to 446 um away.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} {
            lassign [dict get $cells_before $name] master x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }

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

    # The release flow's channel step moves the repair's new buffers into
    # the channel between the macros that they serve, where every site can
    # be taken by locked cells (r028: DPL-0036 in the second round). Such a
    # buffer goes back to the middle of its pins, and as a last resort the
    # legaliser may take the new cells further, with every start cell held.
    if {$status} {
        foreach inst $changed {
            if {![dict exists $cells_before [$inst getName]]
                    && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                move_to_pins $inst
            }
        }
        clear_decaps $changed 12
        set status [catch {eco_legalise {*}$args} message]
    }
    # In the last resort a resized start cell takes its start master back,
    # so that it fits its start place, and only new cells may go further.
    if {$status} {
        foreach inst $changed {
            set name [$inst getName]
            if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
                lassign [dict get $cells_before $name] master_name x y orient
                set master [[ord::get_db] findMaster $master_name]
                if {$master ne [$inst getMaster]} {
                    $inst swapMaster $master
                    puts "ECO: $name takes its start master back"
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        set status [catch {eco_legalise {*}$args -max_displacement {5000 1000}} message]
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$status} {
        return -code error $message
    }
}

proc move_to_pins {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set box [[$other getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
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
