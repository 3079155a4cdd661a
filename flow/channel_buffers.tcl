# ============================================================================
# channel_buffers.tcl  Repair buffers kept to their own channel
# ============================================================================

# Repair puts its buffers on the straight line between a net's pins, which
# crosses the macro column from one channel to another. The macros block
# every vertical layer, so such a net has no route there (r007: 6,100 of
# 14,300 overflows after five iterations). A buffer that lies in the column
# is moved into the one channel that its chain serves, or to the east edge of
# the column when the chain serves several channels or none. The legaliser
# then finds it a site.
proc buffer_chain_ends {inst} {
    set ends {}
    set seen [dict create $inst 1]
    set todo [list $inst]
    while {[llength $todo]} {
        set todo_next {}
        foreach cell $todo {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                    continue
                }
                if {[$net getSigType] ni {SIGNAL}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[dict exists $seen $other_inst]} {
                        continue
                    }
                    dict set seen $other_inst 1
                    if {[regexp {^sg13g2_buf_} [[$other_inst getMaster] getName]]} {
                        lappend todo_next $other_inst
                    } else {
                        lappend ends $other
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend ends $bterm
                }
            }
        }
        set todo $todo_next
    }
    return $ends
}

proc keep_buffers_in_channels {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    # Macro column and its channels, from the macros' outlines.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    if {![llength $macros]} {
        return
    }
    set column_x0 [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
    set column_x1 [tcl::mathfunc::max {*}[lmap box $macros {$box xMax}]]
    set column_y0 [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
    set column_y1 [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]
    set channels {}
    set boxes [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macros]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set below [[lindex $boxes [expr {$index - 1}]] yMax]
        set above [[lindex $boxes $index] yMin]
        if {$above - $below > 20 * $dbu} {
            lappend channels [list $below $above]
        }
    }

    # A point is west of the column, east of it or above it, in a channel,
    # or over a macro. A macro's pins lie on the edge that faces its
    # channel, so a point within a few microns of a channel counts as in it.
    set reach [expr {round(12.0 * $dbu)}]
    set where [list apply {{x y column_x0 column_x1 column_y0 column_y1 channels reach} {
        if {$x < $column_x0} {
            return west
        }
        if {$x >= $column_x1 || $y >= $column_y1 || $y < $column_y0} {
            return east
        }
        set index 0
        foreach channel $channels {
            if {$y >= [lindex $channel 0] - $reach && $y <= [lindex $channel 1] + $reach} {
                return $index
            }
            incr index
        }
        return macro
    }}]

    set margin [expr {round(8.0 * $dbu)}]
    set moved_in   0
    set moved_east 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set here [{*}$where $x $y $column_x0 $column_x1 $column_y0 $column_y1 $channels $reach]
        if {$here in {west east}} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        set ends [buffer_chain_ends $inst]
        if {$clock || ![llength $ends]} {
            continue
        }
        set served {}
        set outside 0
        foreach end $ends {
            if {[catch {$end getBBox} end_box] || $end_box eq "NULL"} {
                continue
            }
            set end_x [expr {([$end_box xMin] + [$end_box xMax]) / 2}]
            set end_y [expr {([$end_box yMin] + [$end_box yMax]) / 2}]
            set place [{*}$where $end_x $end_y $column_x0 $column_x1 $column_y0 $column_y1 $channels $reach]
            if {[string is integer $place]} {
                if {$place ni $served} {
                    lappend served $place
                }
            } elseif {$place eq "west"} {
                set outside 1
            }
        }
        if {[llength $served] == 1} {
            set channel [lindex $channels [lindex $served 0]]
            if {$here eq [lindex $served 0]} {
                continue
            }
            set new_y [expr {min(max($y, [lindex $channel 0] + $margin), [lindex $channel 1] - $margin)}]
            $inst setLocation [$box xMin] [expr {$new_y - ([$box yMax] - [$box yMin]) / 2}]
            incr moved_in
        } elseif {[llength $served] == 0 && $outside} {
            continue
        } else {
            $inst setLocation [expr {$column_x1 + $margin}] [$box yMin]
            incr moved_east
        }
    }
    puts "Channel buffers: $moved_in moved into their own channel, $moved_east to the east column"
}
