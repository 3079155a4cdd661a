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
# one step up, and the driver of a pin over its slew limit until the pin
# is within the 5% again, up to three steps: r022's ECO route took a BIST
# data net into the u_ws6 macro from 269 to 2,075 um round the column (270
# fF, 0.846 ns at the macro pin against 0.5952 ns), and the driver's buf_4
# was left as it was, since a macro's input pin was skipped with the
# macro's own outputs. The board-facing pad pins are judged against their
# tables' range by sign-off and are left out, and so are a macro's outputs,
# which have no size to change.
set block [ord::get_db_block]
set limit_margin 0.05
set text [report_text {report_check_types -max_slew -max_capacitance -max_count 200 -digits 4}]
set limits_file [open $::env(REPORTS_DIR)/5_8_eco3_limits.rpt w]
puts $limits_file $text
close $limits_file
set near {}
set slew_pins [dict create]
set section ""
foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
        continue
    }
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
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock] && ![$iterm isInputSignal]} {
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
    if {$section eq "slew"} {
        dict lappend slew_pins [$driver getName] [list $sta_pin $limit]
    }
}
if {$section eq ""} {
    utl::error FLW 950 "no max slew or max capacitance section in the limits report"
}

# the worst slew of the pins over their limit that a driver serves, against
# the limit less the margin
proc slew_excess {pins margin} {
    set excess -1e9
    foreach pair $pins {
        lassign $pair pin limit
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set excess [expr {max($excess, $slew - (1.0 - $margin) * $limit)}]
    }
    return $excess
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

proc stronger_masters {db family strength} {
    set found {}
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $candidate_name -> candidate_strength]
                    && $candidate_strength > $strength && ![dont_use $candidate_name]} {
                lappend found $candidate
            }
        }
    }
    return $found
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
    set steps [list [lindex $next 0]]
    if {[dict exists $slew_pins $name]} {
        set stronger [lsort -integer -index 1 [lmap candidate [stronger_masters $db $family $strength] {
            list $candidate [regsub {^.*_} [$candidate getName] {}]
        }]]
        set steps [lmap pair [lrange $stronger 0 2] {lindex $pair 0}]
    }
    set chosen ""
    foreach step $steps {
        $inst swapMaster $step
        set chosen $step
        if {![dict exists $slew_pins $name] || [slew_excess [dict get $slew_pins $name] $limit_margin] <= 0} {
            break
        }
    }
    if {![make_room $block $inst]} {
        if {![dict exists $slew_pins $name]} {
            $inst swapMaster [$db findMaster $master]
            puts "ECO: $name ($master) finds no room in its row and keeps its size"
            continue
        }
        # A pin over its limit fails sign-off: the legaliser places the
        # wider cell (eco.tcl), as it places this session's new buffers.
        puts "ECO: $name ($master) finds no room in its row and is left to the legaliser"
    }
    incr sized
    if {[dict exists $slew_pins $name]} {
        puts [format "ECO: %s %s -> %s, slew %.4f ns over the limit less the margin" \
            $name $master [$chosen getName] [slew_excess [dict get $slew_pins $name] $limit_margin]]
    } else {
        puts "ECO: $name $master -> [$chosen getName]"
    }
}
puts "ECO: $sized drivers sized up"

proc estimate_net {net} {
    if {$net ne "NULL"} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# slow transitions on failing setup paths
# ----------------------------------------------------------------------------
# The setup sessions size gates within their footprint and add no buffers
# (eco.tcl), so a net that the route took far round the column stays on its
# driver. In r022 a working-store capture register (sg13g2_sdfrbpq_2, the
# strongest of its family) drove 347 fF with a slew of 1.11 ns, and an
# o21ai_1 100 fF to loads 350 um away with 1.51 ns; setup at the residual
# unit's registers missed by 0.256 ns. On each path that still fails here,
# a driver whose output slews by more than 0.4 ns gets a buffer beside it
# for its loads more than 60 um away, or, with none so far, is sized one
# step up. The route of the ECO's last round routes the new nets.
set setup_slew   0.4
set far_loads_um 60.0
set split_cell   sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]
set split_index 0
set split_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [file tail [get_full_name $pin]]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$inst getMaster] isPad]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $split_drivers [$net getName]]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $setup_slew} {
            continue
        }
        dict set split_drivers [$net getName] 1
        lassign [$inst getLocation] driver_x driver_y
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found load_x load_y
            if {!$found} {
                lassign [[$load getInst] getLocation] load_x load_y
            }
            if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $far_loads_um * $dbu} {
                lappend far $load
            }
        }
        if {[llength $far]} {
            # built in the database, as the clock trim's cells below are:
            # insert_buffer here stops the estimator (EST-0104)
            incr split_index
            set split [odb::dbInst_create $block [$db findMaster $split_cell] eco_split_$split_index]
            set split_net [odb::dbNet_create $block eco_split_net_$split_index]
            $split_net setSigType SIGNAL
            [$split findITerm A] connect $net
            [$split findITerm X] connect $split_net
            foreach load $far {
                $load disconnect
                $load connect $split_net
            }
            $split setLocation $driver_x $driver_y
            $split setPlacementStatus PLACED
            estimate_net $net
            estimate_net $split_net
            puts [format "ECO: %s slews %.3f ns on %s, %d of its loads beyond %.0f um behind eco_split_%d" \
                [get_full_name $pin] $slew [$net getName] [llength $far] $far_loads_um $split_index]
        } elseif {[dict exists $near [$inst getName]] || [is_clock_cell $inst]} {
            continue
        } else {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_([0-9]+)$} $master -> family strength]} {
                continue
            }
            set stronger [lsort -integer -index 1 [lmap candidate [stronger_masters $db $family $strength] {
                list $candidate [regsub {^.*_} [$candidate getName] {}]
            }]]
            if {![llength $stronger]} {
                continue
            }
            set next [lindex $stronger 0 0]
            $inst swapMaster $next
            if {![make_room $block $inst]} {
                $inst swapMaster [$db findMaster $master]
                continue
            }
            puts [format "ECO: %s slews %.3f ns on %s, %s -> %s" [get_full_name $pin] $slew [$net getName] $master [$next getName]]
        }
    }
}
puts "ECO: $split_index buffers for far loads on failing setup paths"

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
