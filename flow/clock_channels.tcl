# ============================================================================
# clock_channels.tcl  One clock buffer per macro channel and clock net
# ============================================================================

# The macros of the west column block every vertical layer, so a clock net
# whose pins lie in two channels routes round the column's end. The tree
# builder clusters sinks by distance alone, and r020's working-store and
# BIST trees routed at 2 to 6 times their bounding box. Ahead of the tree,
# the sinks that a clock net has in each channel move to a buffer of their
# own at their centre, so that the builder makes one tree inside the channel
# and reaches its buffer from the open end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Column and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set column_x0 [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
set boxes [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macros]
set channels {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
    set below [lindex $boxes [expr {$index - 1}]]
    set above [lindex $boxes $index]
    if {[$above yMin] - [$below yMax] > 20 * $dbu} {
        lappend channels [list [$below yMax] [$above yMin] [expr {min([$below xMax], [$above xMax])}]]
    }
}

proc clock_channel_of {x y column_x0 channels reach} {
    if {$x < $column_x0} {
        return ""
    }
    set index 0
    foreach channel $channels {
        lassign $channel y0 y1 x1
        if {$y >= $y0 - $reach && $y <= $y1 + $reach && $x < $x1} {
            return $index
        }
        incr index
    }
    return ""
}

# A macro's pins face its channel, so a pin within a few microns of one
# counts as in it.
set reach  [expr {round(12.0 * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set margin [expr {round(6.0 * $dbu)}]

# Clock gates in a channel
# The tree step moved 116 second-level gates towards their registers, by
# up to 485 um (trial t21), but none of the 20 that hung on a channel
# buffer (trial t23), whose trees then came out 0.8 ns later below their
# gates. A gate whose registers all lie in one channel therefore moves to
# their centre here.
set centred 0
foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL" || [string match u_core/u_clkrst/* [$inst getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set homes {}
    foreach iterm [[$gclk getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set home [clock_channel_of [lindex $xs end] [lindex $ys end] $column_x0 $channels $reach]
        if {$home ni $homes} {
            lappend homes $home
        }
    }
    if {[llength $homes] != 1 || [lindex $homes 0] eq ""} {
        continue
    }
    lassign [lindex $channels [lindex $homes 0]] y0 y1 x1
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {min(max($x, $column_x0 + $margin), $x1 - $margin - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, $y0 + $margin), $y1 - $margin - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr centred
}

# Sinks of each clock net by channel, and nets that leave their channel
set added 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set regions [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend regions [clock_channel_of $x $y $column_x0 $channels $reach] [list $iterm $x $y]
    }
    if {[dict size $regions] < 2} {
        continue
    }
    dict for {channel sinks} $regions {
        if {$channel eq ""} {
            continue
        }
        lassign [lindex $channels $channel] y0 y1 x1
        # The buffer stands at the channel's open end. At the centre of its
        # sinks the builder joined the buffers of one net from channel to
        # channel straight across the macros (trial t24).
        set ys [lmap sink $sinks {lindex $sink 2}]
        set x [expr {$x1 - $margin - [$master getWidth]}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        set y [expr {min(max($y, $y0 + $margin), $y1 - $margin - [$master getHeight])}]

        set name "clock_channel_$added"
        set buffer [odb::dbInst_create $block $master $name]
        set channel_net [odb::dbNet_create $block "${name}_net"]
        $channel_net setSigType CLOCK
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $channel_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $channel_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
}
global_connect
puts "Clock: $centred gates centred in their channels, $added channel buffers ahead of the tree"
