# ============================================================================
# eco.tcl  Timing repair of the routed design, one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] channel_buffers.tcl]

# Each session loads one mode. A setup session loads the slow corner; a
# hold session loads the fast and the slow corner, so that its buffers
# keep the setup slack at the slow corner (r014: hold sessions with the
# fast corner alone took func setup from +0.05 to -1.26 ns, estimated, and
# the next setup session strung 25 unit buffers on one path). Routed
# nets are timed with sign-off's parasitics, extracted from the routed
# design once for all sessions (eco_extract.tcl). The nets that an earlier
# session changed have no wires until the ECO route, and they are timed on
# Steiner trees in place of their old extracted values.
set mode   $::env(ECO_MODE)
set kind   $::env(ECO_KIND)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
# Nets without wires are estimated with the flow's wire RC, fitted to
# sign-off's extraction (layer_rc.tcl). At the slow corner their resistance
# and capacitance are raised by 30% more, since the placement estimate
# misses the detours that the ECO route takes: on r014 the ECO's repairs
# with 20% slew and capacitance margins still came out over sign-off's
# limits by up to 30% once routed (311.6 fF against 300). Hold, at the fast
# corner, keeps the plain estimate, which reads the new nets short.
source $::env(LAYER_PARASITICS_FILE)
if {"slow" in $::env(CORNERS)} {
    set detour 1.3
    set target [list -corner slow]
    dict for {layer values} $layer_rc_fit {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -resistance [expr {$resistance * $detour}] \
            -capacitance [expr {$capacitance * [dict get $corner_scale slow] * $detour}] {*}$target
    }
    lassign $wire_rc_fit resistance capacitance
    foreach net_kind {-signal -clock} {
        set_wire_rc $net_kind -resistance [expr {$resistance * $detour}] \
            -capacitance [expr {$capacitance * [dict get $corner_scale slow] * $detour}] {*}$target
    }
}
read_sdc [file join [file dirname $::env(SDC_FILE)] leola_mud_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The estimate of every net comes first, since the estimator of a single
# net needs it set up. The extracted file then replaces all of them, and
# a net without wires gets its estimate back. The reader warns of such a
# net's old pins (STA-1651).
estimate_parasitics -placement
if {[llength $::env(CORNERS)] == 1} {
    read_spef $::env(ECO_SPEF)_$::env(CORNERS).spef
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
}

# The repair plans buffers on Steiner trees, since the global routes that
# the router rebuilds from the first route's guides miss pins of some nets
# (RSZ-0074).
est::set_parasitics_src placement
set block [ord::get_db_block]
set estimated 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        incr estimated
    }
}
puts "ECO: $kind in $mode mode at corners $::env(CORNERS), $estimated unrouted nets estimated"

# With both corners loaded, a divided clock takes the slow latency up to
# its divider at the fast corner too (r015: hold -2.5 ns and setup -4.3 ns
# on the symbol registers that neither corner alone shows). The paths into
# and out of the divided clocks are left to the session with the fast
# corner alone that follows. This holds in the flow only.
if {$kind eq "hold" && [llength $::env(CORNERS)] > 1} {
    set divided_clocks [get_clocks -quiet {sym_clk_div sym_clk}]
    if {[llength $divided_clocks]} {
        set_false_path -to   $divided_clocks
        set_false_path -from $divided_clocks
    }
}

# timing before the repair, or alone
report_worst_slack -min
report_worst_slack -max
report_tns
puts "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {$kind eq "report"} {
    exit
}

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------
proc cell_state_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [cell_state_of $inst]
    }
    return $state
}
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# The plain fillers make room for the repair, and return after the ECO
# route (eco_route.tcl).
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set cells_before [cell_state $block]
set pins_before  [net_pins $block]

# The global router takes back the capacity that the flow held back for
# detailed routing, since the routed wires now fill their tracks. With the
# flow's adjustments (grt_layers.tcl) the changed nets found the guides of
# the first route over capacity everywhere, and a hold buffer's 70 um net
# got a global route of 1,200 um.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# The slow session repairs the electrical limits, setup and the hold that the
# slow corner sees, since the macros' hold times are longest there (up to
# 1.05 ns). The hold session repairs hold at both corners, within the setup
# slack of the slow one, and a last session with the fast corner alone the
# hold that is left, the divided clocks' paths among it.
# The last round's trim session sizes drivers and delays early port
# registers' clocks (eco_trim.tcl).
if {$kind eq "trim"} {
    source [file join [file dirname [info script]] eco_trim.tcl]
} elseif {$kind eq "hold"} {
    repair_timing_helper -hold
} else {
    repair_design_helper
    # The resizer's rebuffering strung unit buffers in series on paths that
    # it then failed to close (r014: 25 on one path, 3 ns of delay after the
    # ECO route; r015: 68 such buffers in the first session). Removing them
    # inside the incremental global route stops it (GRT-0703), so the ECO's
    # setup repair sizes, swaps pins and clones gates, and leaves buffering
    # to the electrical repair before it.
    repair_timing_helper -skip_buffer_removal -skip_buffering
}
keep_buffers_in_channels

# That step also moves the flow's own buffers, which keep their place here,
# unless the repair placed them on purpose (eco_placed).
if {![info exists eco_placed]} {
    set eco_placed [dict create]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && ![dict exists $eco_placed $name]} {
        lassign [dict get $cells_before $name] master x y
        if {$master eq [[$inst getMaster] getName]} {
            $inst setLocation $x $y
        }
    }
}

# A new or resized cell takes the decaps beside it in its row. The decaps
# fill every gap beyond its first eight sites, and without them the
# legaliser put a hold buffer 72 um from both its pins, which made a net
# of 4 fF into two of 0.25 pF (5.6 ns of setup lost).
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set decaps [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        dict lappend decaps [[$inst getBBox] yMin] $inst
    }
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state_of $inst]} {
        lappend changed $inst
    }
}
set cleared 0
foreach inst $changed {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_y [expr {$row_base + round(double([$box yMin] - $row_base) / $row_height) * $row_height}]
    if {![dict exists $decaps $row_y]} {
        continue
    }
    set kept {}
    foreach decap [dict get $decaps $row_y] {
        set decap_box [$decap getBBox]
        if {[$decap_box xMax] > [$box xMin] - $width && [$decap_box xMin] < [$box xMax] + $width} {
            odb::dbInst_destroy $decap
            incr cleared
        } else {
            lappend kept $decap
        }
    }
    dict set decaps $row_y $kept
}
puts "ECO: $cleared decaps give way to new and resized cells"

# Legal cells keep their place, so that their wires stay as they are. Where
# a resized cell still finds no gap, the legaliser runs again and may also
# move the cells within 10 um of a changed one, while every other cell is
# locked.
if {[catch {detailed_placement -incremental}]} {
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set near {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state_of $inst]} {
            continue
        }
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $reach - 1}]} {$x <= [$box xMax] / $reach + 1} {incr x} {
            for {set y [expr {[$box yMin] / $reach - 1}]} {$y <= [$box yMax] / $reach + 1} {incr y} {
                dict set near $x,$y 1
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $near [expr {$x / $reach}],[expr {$y / $reach}]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
puts "Placement violations after the $mode $kind repair: [check_placement -verbose]"

# A net loses its wires when a cell on it was added, resized or moved, or
# when its pins changed.
set rewire {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state_of $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewire [$net getName] $net
        }
    }
}
set pins_after [net_pins $block]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set rewire $name $net
        }
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [dict get $cells_before $name] ne [cell_state_of $inst]} {
        incr moved
    }
}
dict for {name net} $rewire {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $moved cells moved, [dict size $rewire] nets to route again"

# The changed nets get their global routes here, and the ECO route
# (eco_route.tcl) lays their wires. The router's own overflow loop is kept
# short: it reroutes the changed nets through every congested area of the
# die in each pass (eighteen minutes at fifty passes).
global_route -end_incremental -allow_congestion -congestion_iterations 5

report_worst_slack -min
report_worst_slack -max
report_tns
write_db $output
