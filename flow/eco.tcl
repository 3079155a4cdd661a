# ============================================================================
# eco.tcl  Timing repair of the routed design, one mode and corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] channel_buffers.tcl]

# Each session loads one corner and one mode, as at the tree stage. Routed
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
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc [file join [file dirname $::env(SDC_FILE)] leola_mud_$mode.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The estimate of every net comes first, since the estimator of a single
# net needs it set up. The extracted file then replaces all of them, and
# a net without wires gets its estimate back. The reader warns of such a
# net's old pins (STA-1651).
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)_$::env(CORNERS).spef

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
puts "ECO: $kind in $mode mode at corner $::env(CORNERS), $estimated unrouted nets estimated"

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
# 1.05 ns). The fast session repairs hold alone.
if {$kind eq "hold"} {
    repair_timing_helper -hold
} else {
    repair_design_helper
    repair_timing_helper -skip_buffer_removal
}
keep_buffers_in_channels

# That step also moves the flow's own buffers, which keep their place here.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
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
