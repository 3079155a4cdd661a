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
