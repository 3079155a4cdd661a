# ============================================================================
# macro_place.tcl  SRAM bands, mirrored pairs and the sample-bus lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# macros by master and index
# ----------------------------------------------------------------------------
# Each is keyed by its wrapper's name in the RTL (u_fb0, u_ws3, u_tap1).
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {(u_fb|u_ws|u_tap)(\d+)/u_sram$} [$inst getName] -> kind index]} {
        utl::error FLW 930 "macro [$inst getName] is of no known kind"
    }
    dict set macros $kind$index $inst
}
foreach key {u_fb0 u_fb1 u_ws0 u_ws1 u_ws2 u_ws3 u_ws4 u_ws5 u_ws6 u_ws7 u_tap0 u_tap1} {
    if {![dict exists $macros $key]} {
        utl::warn FLW 931 "macro $key is not in the netlist"
    }
}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Rows start at the core's edge, so heights snap to rows from there.
proc place_in_band {macros key x y orientation} {
    if {![dict exists $macros $key]} {
        return $y
    }
    set inst   [dict get $macros $key]
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set y      [expr {$::macro_y0 + [snap_up [expr {$y - $::macro_y0}] $::macro_row]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    return [expr {$y + double([$master getHeight]) / $dbu}]
}
set ::macro_y0  $core_y0
set ::macro_row $row_height

# The macros block every vertical layer, so the column is a wall from the
# frame buffers to the taps. The west lane carries the sample bus and the
# control nets between the south band and the channels, about 450 of them.
# Channels of 100 um overflowed at their mouths in global routing (r008),
# so they take 140 um of the height that the column leaves free at the top.
set lane    100.0
set south   200.0
set channel 140.0
set column_x [expr {$core_x0 + [snap_up $lane $site_width]}]

# The column stands on the core's south edge, frame buffers first, facing
# one channel.
set band_bottom $core_y0
set y [place_in_band $macros u_fb0 $column_x $band_bottom MX]
set y [place_in_band $macros u_fb1 $column_x [expr {$y + $channel}] R0]

# Working store in four mirrored pairs, each facing its own channel.
foreach pair {0 1 2 3} {
    set y [place_in_band $macros u_ws[expr {2 * $pair}] $column_x $y MX]
    set y [place_in_band $macros u_ws[expr {2 * $pair + 1}] $column_x [expr {$y + $channel}] R0]
}

# Tap stores on top, facing their port registers.
set y [place_in_band $macros u_tap0 $column_x $y MX]
set y [place_in_band $macros u_tap1 $column_x [expr {$y + $channel}] R0]
set band_top $y

dict for {key inst} $macros {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# south band
# ----------------------------------------------------------------------------
# The sequencer, the ring, the BIST controller and the clock and reset unit
# with its root gates stay in a band on the core's south edge, east of the
# macro column and beside the clock pad. Their nets reach the whole chip,
# and from below the column every one had to pass the frame buffers. The
# placer keeps other cells out of a region. The BIST collars stay
# free, to sit in the macros' channels, and so do the symbol clock divider,
# its mux and the symbol domain's reset synchroniser, to sit by the output
# unit that they clock and the sym_clk pad. The region's edges lie on the
# rows and sites, so that no cell straddles them.
set column_right [$core xMax]
if {[dict size $macros]} {
    set column_right [tcl::mathfunc::max {*}[lmap inst [dict values $macros] {[$inst getBBox] xMax}]]
}
set site_dbu    [expr {round($site_width * $dbu)}]
set row_dbu     [expr {round($row_height * $dbu)}]
set region_x0   [expr {[$core xMin] + ($column_right - [$core xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
set region_y1   [expr {[$core yMin] + round([snap_up $south $row_height] * $dbu) / $row_dbu * $row_dbu}]
set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x0 [$core yMin] [$core xMax] $region_y1
set group [odb::dbGroup_create $region south_band]

set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core/(u_seq|u_ring|u_clkrst|u_mbist)/} $name]
        && ![regexp {^u_core/(u_mbist/u_collar_|u_clkrst/(divider|u_sym_clk_mux/|u_rst_sym/))} $name]} {
        $group addInst $inst
        incr members
    }
}

# ----------------------------------------------------------------------------
# east column
# ----------------------------------------------------------------------------
# The decision, residual and output units, the butterfly and the engine's
# crossbars stay east of the macro column (DR-9). So does the
# working-store port block's shared logic: its request muxes, which merge
# every pass and the auxiliary ports, and its grants. A mux placed in one
# channel and driving the port registers of another has no vertical route
# across the macros between them. The channels keep each macro's port and
# capture registers, the tap ports, the BIST collars and the hold buffers.
# The region is one box, since the global placer spreads a region's members
# over the bounding box of its boxes, macros included.
set region [odb::dbRegion_create $block east_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x0 $region_y1 [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_column]

set east_members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp {^u_core/(u_dec|u_resid|u_out|u_xform)/} $name]
        && ![regexp {^u_core/u_dec/(u_tap_port|u_tap0|u_tap1)/} $name]
        && ![regexp {^u_core/u_xform/u_port/(g_port|u_ws)} $name]} {
        $group addInst $inst
        incr east_members
    }
}

# ----------------------------------------------------------------------------
# west lane
# ----------------------------------------------------------------------------
# The lane west of the macro column is kept for routing and holds no cells.
# Its rows are cut back to the column's edge rather than blocked, since the
# global placer counts the whole of any placement blockage into the fixed
# area of every region.
set lane_x1 [expr {round($column_x * $dbu)}]
set lane_y0 [$core yMin]
set lane_y1 [expr {round($band_top * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $lane_y0 || [$box yMax] > $lane_y1 || [$box xMin] >= $lane_x1} {
        continue
    }
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set sites   [expr {([$box xMax] - $lane_x1) / $spacing}]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $lane_x1 $y $orient HORIZONTAL $sites $spacing
    }
    incr cut_rows
}

# ----------------------------------------------------------------------------
# rows under the macros
# ----------------------------------------------------------------------------
# The rows are cut here rather than left to the flow's row cutting, which
# kept one row under the frame buffer u_fb0 (r009), whose Metal1 rails then
# touched the macro's own Metal1 (LVS and M1.b at sign-off).
# A cell's n-well lies in the half of its row next to VDD, the upper half
# in R0 rows and the lower in MX rows. The kit's NW.b1 asks for 1.8 um of
# p-well between wells on different nets. In the GDS of r015 a flip-flop's
# n-well reaches 0.39 um past its row's edge on the VDD side and stops
# 1.35 um short of the other edge, and the tap stores' own n-well (their
# fill cells along the top edge) reaches 0.225 um past their outline. A row
# whose n-well half faces a macro therefore keeps 2.45 um from its edge,
# one whose p-well half faces it 0.7 um, and a row segment keeps 1.8 um
# from a macro's side; closer rows are cut there. (r014 and r015 had one
# NW.b1 marker above u_tap0, where an MX row stood 2.18 um above it.)
set well_clearance  [expr {round(1.8 * $dbu)}]
set nwell_face      [expr {round(2.45 * $dbu)}]
set pwell_clearance [expr {round(0.7 * $dbu)}]
set macro_boxes [lmap inst [dict values $macros] {$inst getBBox}]
set split_rows 0
foreach row [$block getRows] {
    set box     [$row getBBox]
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set well_up [expr {[$row getOrient] eq "R0"}]
    set spans   {}
    foreach macro $macro_boxes {
        if {[$macro xMin] >= [$box xMax] + $well_clearance || [$macro xMax] + $well_clearance <= [$box xMin]} {
            continue
        }
        set overlaps [expr {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]}]
        set gap_above [expr {[$box yMin] - [$macro yMax]}]
        set gap_below [expr {[$macro yMin] - [$box yMax]}]
        set above    [expr {$gap_above >= 0 && $gap_above < ($well_up ? $pwell_clearance : $nwell_face)}]
        set below    [expr {$gap_below >= 0 && $gap_below < ($well_up ? $nwell_face : $pwell_clearance)}]
        if {$overlaps || $above || $below} {
            lappend spans [list [expr {[$macro xMin] - $well_clearance}] [expr {[$macro xMax] + $well_clearance}]]
        }
    }
    if {![llength $spans]} {
        continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set x0     [$box xMin]
    set x1     [$box xMax]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set start $x0
    set piece 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span macro_x0 macro_x1
        set sites [expr {($macro_x0 - $start) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $spacing
            incr piece
        }
        set start [expr {max($start, $x0 + ($macro_x1 - $x0 + $spacing - 1) / $spacing * $spacing)}]
    }
    set sites [expr {($x1 - $start) / $spacing}]
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $spacing
    }
    incr split_rows
}

puts [format "Macros: column at x %.2f um, bands from y %.2f to %.2f um" $column_x $band_bottom $band_top]
puts "Macros: $split_rows rows cut round the macros"
puts "Macros: $members cells in the south band, $east_members in the east column"
puts "Macros: $cut_rows rows cut back from the west lane"

