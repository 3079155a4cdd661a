# ============================================================================
# eco_trim.tcl  Driver sizing and port-register clock trim
# ============================================================================

# Sourced by eco.tcl in the last ECO round, with the routed design timed on
# its extracted parasitics at the slow corner.

proc report_text {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# drivers near their limits
# ----------------------------------------------------------------------------
# Nets that the second round rerouted came out of the route up to a few per
# cent over the estimate that its repair planned on (r017: 2.518 ns against
# 2.507 at fanout12876/A, 301.4 fF against 300 at a port-block register).
# The resizer keeps each cell's footprint here and leaves them, so the
# driver of every pin within 5% of its slew or capacitance limit is sized
# one step up. The board-facing pad pins are judged against their tables'
# range by sign-off and are left out.
set block [ord::get_db_block]
set limit_margin 0.05
set text [report_text {report_check_types -max_slew -max_capacitance -max_count 200 -digits 4}]
set limits_file [open $::env(REPORTS_DIR)/5_8_eco3_limits.rpt w]
puts $limits_file $text
close $limits_file
set near {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]} {
        continue
    }
    if {$slack > $limit_margin * $limit} {
        continue
    }
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin in {"" NULL} || [$sta_pin is_top_level_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL"} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        set driver $inst
    } else {
        set net [$iterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
    }
    puts [format "ECO: %-60s %.4f against %.4f, driver %s" $pin $value $limit [$driver getName]]
    dict set near [$driver getName] $driver
}

# A wider cell pushes its neighbours along its row into the gaps beyond
# them, to the right or else to the left, so that no cell moves further than
# the growth. The rows of the port block are nearly full, and the
# legaliser, left to itself, moved clock buffers and registers there by up
# to 141 um (trial on r017). Clock cells and fixed cells are never pushed;
# where they block both ways the cell keeps its size.
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc row_neighbours {block inst side} {
    set box [$inst getBBox]
    set reach [expr {200 * [$block getDbUnitsPerMicron]}]
    set found {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} {
            continue
        }
        if {$side eq "right" && [$other_box xMin] >= [$box xMin] && [$other_box xMin] < [$box xMax] + $reach} {
            lappend found [list [$other_box xMin] $other]
        } elseif {$side eq "left" && [$other_box xMax] <= [$box xMax] && [$other_box xMax] > [$box xMin] - $reach} {
            lappend found [list [expr {-[$other_box xMax]}] $other]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc row_bounds {block inst} {
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMin]} {
            return [list [$row_box xMin] [$row_box xMax]]
        }
    }
    return ""
}

# The shifts that clear the cell's overlap on one side, or "blocked" where a
# clock cell, a fixed cell or the row's end is in the way.
proc push_plan {block inst side} {
    set bounds [row_bounds $block $inst]
    if {$bounds eq ""} {
        return blocked
    }
    lassign $bounds row_min row_max
    set box [$inst getBBox]
    set right [row_neighbours $block $inst right]
    set overlap 0
    if {[llength $right]} {
        set overlap [expr {[$box xMax] - [[[lindex $right 0] getBBox] xMin]}]
    }
    if {$overlap <= 0} {
        return [list]
    }
    set plan {}
    if {$side eq "right"} {
        set edge [$box xMax]
        foreach other $right {
            set other_box [$other getBBox]
            if {[$other_box xMin] >= $edge} {
                break
            }
            if {[is_clock_cell $other] || [$other getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
                return blocked
            }
            set shift [expr {$edge - [$other_box xMin]}]
            lappend plan $other $shift
            set edge [expr {[$other_box xMax] + $shift}]
        }
        if {$edge > $row_max} {
            return blocked
        }
    } else {
        if {[$box xMin] - $overlap < $row_min} {
            return blocked
        }
        lappend plan $inst [expr {-$overlap}]
        set edge [expr {[$box xMin] - $overlap}]
        foreach other [row_neighbours $block $inst left] {
            set other_box [$other getBBox]
            if {[$other_box xMax] <= $edge} {
                break
            }
            if {[is_clock_cell $other] || [$other getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
                return blocked
            }
            set shift [expr {$edge - [$other_box xMax]}]
            lappend plan $other $shift
            set edge [expr {[$other_box xMin] + $shift}]
        }
        if {$edge < $row_min} {
            return blocked
        }
    }
    return $plan
}

set eco_placed [dict create]
proc make_room {block inst} {
    foreach side {right left} {
        set plan [push_plan $block $inst $side]
        if {$plan eq "blocked"} {
            continue
        }
        foreach {other shift} $plan {
            lassign [$other getLocation] x y
            $other setLocation [expr {$x + $shift}] $y
            dict set ::eco_placed [$other getName] 1
        }
        puts "ECO: [$inst getName] takes room on its $side, [expr {[llength $plan] / 2}] cells shifted"
        return 1
    }
    return 0
}

set db [ord::get_db]
set sized 0
dict for {name inst} $near {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
        puts "ECO: $name ($master) has no drive strength to step up"
        continue
    }
    set next ""
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $candidate_name -> candidate_strength]} {
                continue
            }
            if {$candidate_strength <= $strength || [dont_use $candidate_name]} {
                continue
            }
            if {$next eq "" || $candidate_strength < [lindex $next 1]} {
                set next [list $candidate $candidate_strength]
            }
        }
    }
    if {$next eq ""} {
        puts "ECO: $name ($master) is the strongest of its family"
        continue
    }
    $inst swapMaster [lindex $next 0]
    if {![make_room $block $inst]} {
        $inst swapMaster [$db findMaster $master]
        puts "ECO: $name ($master) finds no room in its row and keeps its size"
        continue
    }
    incr sized
    puts "ECO: $name $master -> [[lindex $next 0] getName]"
}
puts "ECO: $sized drivers sized up"

# ----------------------------------------------------------------------------
# port registers' clock arrival
# ----------------------------------------------------------------------------
# Sign-off holds the registers on an output's path within 0.5 ns of their
# clock's mean arrival. In the divided clock, sym_valid_q and sym_first_q
# sit on a branch of their own and came 0.65 ns ahead of the mean of the
# 20 output registers, whose others are behind the output unit's clock gate
# (r017, slow corner). An
# output register more than 0.3 ns ahead of the others of its clock gets
# delay cells at its clock pin, measured one at a time, until it is within
# 0.15 ns of their mean. Only launch registers are moved: a later launch
# costs output setup that the later registers already meet.
set coarse_cell sg13g2_dlygate4sd3_1
set fine_cell   sg13g2_dlygate4sd1_1
set trim_index 0

set by_clock [dict create]
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        continue
    }
    set name [get_full_name [$start instance]]
    set inst [sta::sta_to_db_inst [$start instance]]
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set clock [get_property $path startpoint_clock]
    if {$clock eq "" || [dict exists $by_clock [get_full_name $clock]] && $name in [dict get $by_clock [get_full_name $clock]]} {
        continue
    }
    dict lappend by_clock [get_full_name $clock] $name
}
dict for {clock registers} $by_clock {
    puts "ECO: [llength $registers] output registers in clock $clock"
}

proc clock_arrival {name} {
    return [get_property [sta::find_pin $name/CLK] arrival_max_rise]
}

proc estimate_net {net} {
    if {$net ne "NULL"} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

dict for {clock registers} $by_clock {
    if {[llength $registers] < 3} {
        continue
    }
    set arrivals [dict create]
    foreach name $registers {
        dict set arrivals $name [clock_arrival $name]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set early [dict keys [dict filter $arrivals script {name value} {expr {$value < $mean - 0.3}}]]
    if {![llength $early]} {
        continue
    }
    set others [dict values [dict filter $arrivals script {name value} {expr {$name ni $early}}]]
    set target [expr {[tcl::mathop::+ {*}$others] / double([llength $others])}]
    foreach name $early {
        set inst   [sta::sta_to_db_inst [sta::find_instance $name]]
        set iterm  [$inst findITerm CLK]
        set start  [dict get $arrivals $name]
        set arrival $start
        set cells 0
        while {$cells < 4 && $target - $arrival > 0.15} {
            set cell [expr {$target - $arrival > 0.5 ? $coarse_cell : $fine_cell}]
            incr trim_index
            set net    [$iterm getNet]
            set trim_cell [odb::dbInst_create $block [$db findMaster $cell] clock_trim_$trim_index]
            set trim_net  [odb::dbNet_create $block clock_trim_net_$trim_index]
            $trim_net setSigType CLOCK
            $iterm disconnect
            [$trim_cell findITerm A] connect $net
            [$trim_cell findITerm X] connect $trim_net
            $iterm connect $trim_net
            $trim_cell setLocation {*}[$inst getLocation]
            $trim_cell setPlacementStatus PLACED
            estimate_net $net
            estimate_net $trim_net
            incr cells
            set arrival [clock_arrival $name]
        }
        puts [format "ECO: clock %s register %s from %.3f ns to %.3f ns toward %.3f ns, %d cells" \
            $clock $name $start $arrival $target $cells]
    }
}
