# ============================================================================
# region_release.tcl  Release the regions, gather each channel's cells
# ============================================================================

# The regions steer global placement only. The legaliser keeps every cell
# that is not a member out of a region, and the repair and clock buffers that
# later steps add to the east column join none, so the regions go once the
# members have their places.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set released {}
foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        lappend released "[$group getName] ([llength [$group getInsts]] cells)"
        odb::dbGroup_destroy $group
    }
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Regions released: [join $released {, }]"

# ----------------------------------------------------------------------------
# clock root point
# ----------------------------------------------------------------------------
# The root gates of the core clock stand at the centre of its sinks, so that
# one trunk from the pad carries the clock to all units and most of the path
# between two units is common. Each gate's enable logic and the enable
# registers that feed only it stand beside it, since the enables must
# settle ahead of the gates. The sample write gate stays with its domain.
set site_dbu  [expr {round(0.48 * $dbu)}]
set clock_pad [$block findInst u_pad_clk]
set clock_net [[$clock_pad findITerm p2c] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set root_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} {
        lappend root_gates $inst
    }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]

set sink_count 0
set sink_x 0.0
set sink_y 0.0
set visited [dict create]
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $visited [$inst getName]]} {
            continue
        }
        dict set visited [$inst getName] 1
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$gclk getNet] ne "NULL"} {
            lappend pending [$gclk getNet]
            continue
        }
        set box [$inst getBBox]
        set sink_x [expr {$sink_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sink_y [expr {$sink_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sink_count
    }
}
set root_x [expr {round($sink_x / $sink_count)}]
set root_y [expr {round($sink_y / $sink_count)}]

# The row segment nearest that point which holds every gate.
set gates_width 0
foreach inst $root_gates {
    incr gates_width [expr {[[$inst getMaster] getWidth] + $site_dbu}]
}
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 3 * $gates_width} {
        continue
    }
    set x [expr {min(max($root_x - $gates_width / 2, [$box xMin]), [$box xMax] - $gates_width)}]
    set distance [expr {abs($x + $gates_width / 2 - $root_x) + abs([$box yMin] - $root_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $x]
    }
}
lassign $best distance gate_row gate_x
set row_box [$gate_row getBBox]
set gate_x [expr {[$row_box xMin] + ($gate_x - [$row_box xMin]) / $site_dbu * $site_dbu}]
set gate_y [$row_box yMin]
set enable_y [expr {$gate_y + [[[lindex $root_gates 0] getMaster] getHeight]}]

set enable_cells 0
set first_x $gate_x
foreach inst $root_gates {
    $inst setPlacementStatus PLACED
    $inst setOrient [$gate_row getOrient]
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus FIRM

    # The enable cone back to its registers, through nets of few loads.
    set nearby {}
    set front [list [[$inst findITerm GATE] getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            set cell [net_driver $net]
            if {$cell eq "" || [lsearch -exact $nearby $cell] >= 0 || [[$cell getMaster] isBlock]
                || [llength [$net getITerms]] > 4} {
                continue
            }
            lappend nearby $cell
            if {[$cell findITerm Q] ne "NULL"} {
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next_front [$input getNet]
                }
            }
        }
        set front $next_front
    }
    foreach cell $nearby {
        $cell setLocation $gate_x $enable_y
        $cell setPlacementStatus PLACED
        incr enable_cells
    }
    set gate_x [expr {$gate_x + [[$inst getMaster] getWidth] + $site_dbu}]
}
puts [format "Clock: %d root gates at (%.1f, %.1f) um, the centre of %d clk sinks at (%.1f, %.1f) um, with %d enable cells beside them" \
    [llength $root_gates] [expr {double($first_x) / $dbu}] [expr {double($gate_y) / $dbu}] \
    $sink_count [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $enable_cells]

# ----------------------------------------------------------------------------
# channels
# ----------------------------------------------------------------------------
# Each channel holds the port and capture registers of the two macros that
# face it, their clock gates and BIST collars, and the frame-buffer channel
# the sample unit. A region cannot hold them, since the global placer counts
# the macros beside a channel into its area. Left free, the placer put part
# of the tap port in the channel below the tap stores (r008), with its nets
# and clock tree across a macro, so a cell outside its channel is moved to
# the nearest place inside it, and the legaliser finds it a site.
set channel_cells {
    fb   u_fb0  u_fb1  {^u_core/(u_smp_in/|u_mbist/u_collar_fb[01]/)}
    ws01 u_ws0  u_ws1  {^u_core/(u_xform/u_port/(g_port\\\[[01]\\\]|u_ws[01]/)|u_mbist/u_collar_ws[01]/)}
    ws23 u_ws2  u_ws3  {^u_core/(u_xform/u_port/(g_port\\\[[23]\\\]|u_ws[23]/)|u_mbist/u_collar_ws[23]/)}
    ws45 u_ws4  u_ws5  {^u_core/(u_xform/u_port/(g_port\\\[[45]\\\]|u_ws[45]/)|u_mbist/u_collar_ws[45]/)}
    ws67 u_ws6  u_ws7  {^u_core/(u_xform/u_port/(g_port\\\[[67]\\\]|u_ws[67]/)|u_mbist/u_collar_ws[67]/)}
    tap  u_tap0 u_tap1 {^u_core/(u_dec/u_tap_port/|u_dec/u_tap[01]/|u_mbist/u_collar_tap[01]/)}
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(u_fb\d|u_ws\d|u_tap\d)/u_sram$} [$inst getName] -> key]} {
        dict set macros $key [$inst getBBox]
    }
}
set column_x0 [tcl::mathfunc::min {*}[lmap box [dict values $macros] {$box xMin}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box [dict values $macros] {$box xMax}]]

set boxes [dict create]
foreach {key lower upper pattern} $channel_cells {
    if {[dict exists $macros $lower] && [dict exists $macros $upper]} {
        dict set boxes $key [list [[dict get $macros $lower] yMax] [[dict get $macros $upper] yMin] $pattern]
    }
}

# A cell's channel is found by its name, and a clock gate of the port block
# goes with the registers that it clocks when they all face one channel.
proc channel_of {name boxes} {
    dict for {key box} $boxes {
        if {[regexp [lindex $box 2] $name]} {
            return $key
        }
    }
    return ""
}
set moved [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
    }
    set name [$inst getName]
    set key  [channel_of $name $boxes]
    if {$key eq "" && [regexp {^u_core/u_xform/u_port/[^/]+$} $name]
        && [regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        set keys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {$load ne $iterm} {
                        lappend keys [channel_of [[$load getInst] getName] $boxes]
                    }
                }
            }
        }
        set keys [lsort -unique $keys]
        if {[llength $keys] == 1} {
            set key [lindex $keys 0]
        }
    }
    if {$key eq ""} {
        continue
    }
    lassign [dict get $boxes $key] y0 y1
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $column_x0), $column_x1 - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        dict incr moved $key
    }
}
dict for {key count} $moved {
    puts "Channel $key: $count cells moved into it"
}

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
# The chains are stitched here, once the flops have their places, since the
# hook before global placement saw every cell unplaced when the pads had
# placed the pins.
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] scan_stitch.tcl]
