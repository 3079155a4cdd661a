# ============================================================================
# clock_straighten.tcl  Tree buffers moved onto the way to their loads
# ============================================================================

# The tree builder places each branch buffer of a group at a point of its
# own geometric split of the group's outline, and in the west macro column,
# where a group's registers stand in the channels between the macros, such
# a point can lie far from every load of the buffer. In r022 the BIST
# group's clkbuf_4_14_0 stood at y 1,191 um with both its loads at y 2,037
# um, fed from y 1,425 um: its branch ran 235 um down and 850 um back up
# past the macros, and the tap0 collar's registers came 1.50 ns after the
# mean of the shift mode's port registers at the slow corner.
#
# Each tree buffer that stands more than a reach off the box round its
# loads' pins moves to the point of that box nearest its driver, where
# that shortens the way from the driver to the loads (driver to buffer and
# buffer to box) by more than the reach, or where the buffer stands more
# than three reaches off the box. The move never lengthens that way, by the
# triangle inequality. A buffer a little off the box but on a straight way
# from its driver keeps its place, since moving it only trades wire below
# it for wire above (trial t27, every buffer off its box moved: of 135, 23
# gained more than 100 um and 68 nothing, and the core clock's mean
# insertion rose from 3.214 to 3.280 ns at the tree stage). A buffer far
# off its box is moved even where its driver is as far off (trial t28,
# without that: tap0's leaf buffers, 752 and 782 um off, gained 37 and 72
# um, stayed, and kept their driver clkbuf_4_14_0 where it was). Buffers go
# deepest first, so that each one's loads have found their places before
# it moves. The legaliser finds each a site later (cts_repair.tcl).
proc pin_point {iterm} {
    if {[catch {$iterm getAvgXY} xy] || [lindex $xy 0] == 0} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange $xy 1 2]
}

proc tree_buffer_output {inst} {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isFixed]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc tree_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return ""
}

proc straighten_clock_buffers {reach_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]

    # tree buffers and their depth below the first driver that is no tree
    # buffer
    set buffers [dict create]
    foreach inst [$block getInsts] {
        if {[tree_buffer_output $inst] ne ""} {
            dict set buffers $inst 1
        }
    }
    set depth [dict create]
    dict for {inst -} $buffers {
        set level 0
        set cell $inst
        while {$level < 64} {
            set input [tree_buffer_input $cell]
            if {$input eq ""} {
                break
            }
            set driver [net_driver [$input getNet]]
            if {$driver eq "" || [catch {$driver getInst} above] || ![dict exists $buffers $above]} {
                break
            }
            set cell $above
            incr level
        }
        dict set depth $inst $level
    }
    set order [lsort -integer -decreasing -index 1 [lmap inst [dict keys $depth] {
        list $inst [dict get $depth $inst]
    }]]

    set moved 0
    set saved 0
    foreach pair $order {
        set inst [lindex $pair 0]
        set output [tree_buffer_output $inst]
        set input  [tree_buffer_input $inst]
        if {$input eq ""} {
            continue
        }
        set driver [net_driver [$input getNet]]
        if {$driver eq ""} {
            continue
        }
        set points {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [pin_point $iterm]
            }
        }
        if {![llength $points]} {
            continue
        }
        set x0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
        set x1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
        set y1 [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
        set box [$inst getBBox]
        set width  [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set x [expr {[$box xMin] + $width / 2}]
        set y [expr {[$box yMin] + $height / 2}]
        set off [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$off <= $reach} {
            continue
        }
        if {[catch {pin_point $driver} from]} {
            set driver_box [$driver getBBox]
            set from [list [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}] \
                [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
        }
        lassign $from dx dy
        set new_x [expr {min(max($dx, $x0), $x1)}]
        set new_y [expr {min(max($dy, $y0), $y1)}]
        set before [expr {abs($dx - $x) + abs($dy - $y) + $off}]
        set after  [expr {abs($dx - $new_x) + abs($dy - $new_y)}]
        if {$before - $after <= $reach && $off <= 3 * $reach} {
            continue
        }
        $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
        $inst setPlacementStatus PLACED
        incr moved
        set saved [expr {$saved + $before - $after}]
        puts [format "Clock: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um, %.0f um off its loads' box, way from its driver %.0f to %.0f um" \
            [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] [expr {double($off) / $dbu}] \
            [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
    }
    puts [format "Clock: %d tree buffers moved onto the way to their loads, %.0f um of way saved" \
        $moved [expr {double($saved) / $dbu}]]
    return $moved
}
