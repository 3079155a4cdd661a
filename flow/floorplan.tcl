# ============================================================================
# floorplan.tcl  Die, core and pad sides from the synthesized area
# ============================================================================

# ----------------------------------------------------------------------------
# pad sides
# ----------------------------------------------------------------------------
# West and east run from bottom to top, south and north from left to right.
# A signal pad is named by its port, a supply pad by its instance.
set ::pad_sides [dict create \
    west {
        smp_data[0] smp_data[1] smp_data[2] smp_data[3]
        smp_data[4] smp_data[5] smp_data[6] smp_data[7]
        smp_ch[0] smp_ch[1] u_pad_west_vss0 smp_clk u_pad_west_vdd0
        smp_valid smp_frame
        smp_data[8] smp_data[9] smp_data[10] smp_data[11]
        smp_data[12] smp_data[13] smp_data[14] smp_data[15]
    } \
    east {
        sym_data[0] sym_data[1] sym_data[2] sym_data[3]
        sym_data[4] sym_data[5] sym_data[6] sym_data[7]
        sym_ch[0] sym_ch[1] u_pad_east_vss0 u_pad_east_iovss0 sym_clk
        u_pad_east_iovdd0 u_pad_east_vdd0 sym_valid sym_first
        sym_data[8] sym_data[9] sym_data[10] sym_data[11]
        sym_data[12] sym_data[13] sym_data[14] sym_data[15]
    } \
    south {
        ring_clk ring_frame ring_din ring_dout
        u_pad_south_vss0 u_pad_south_iovss0 clk u_pad_south_iovdd0
        u_pad_south_vdd0 rst_n test_mode scan_en
    } \
    north {
        u_pad_north_vdd0 u_pad_north_vss0 u_pad_north_iovdd0
        u_pad_north_iovss0 u_pad_north_vdd1 u_pad_north_vss1
    }]

# ----------------------------------------------------------------------------
# scan twins
# ----------------------------------------------------------------------------
set ::scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# ----------------------------------------------------------------------------
# synthesized area
# ----------------------------------------------------------------------------
set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
set cell_count 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isPad] || [string match sg13g2_buf_* $name]} {
        continue
    }
    if {[dict exists $::scan_twin $name]} {
        set twin [$db findMaster [dict get $::scan_twin $name]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flop_count
    }

    # The floorplan gives every load of a tie cell a tie of its own.
    if {$name in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, $loads)}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}

set allowance   $::env(FLOORPLAN_ALLOWANCE)
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_need   [expr {($cell_area * (1.0 + $allowance) + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# die height from the longest pad side
# ----------------------------------------------------------------------------
# Every pad gets an I/O filler of at least the narrowest width on each side,
# since some supply pads break the kit's rules where they abut another pad.
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set io_length $::env(IO_LENGTH)
set io_width  $::env(IO_WIDTH)
set io_gap    1.0
set ring      [expr {$io_offset + $io_length}]

proc side_length {count width gap} {
    return [expr {$count * $width + ($count + 1) * $gap}]
}

set vertical_pads   [expr {max([llength [dict get $::pad_sides west]], [llength [dict get $::pad_sides east]])}]
set horizontal_pads [expr {max([llength [dict get $::pad_sides south]], [llength [dict get $::pad_sides north]])}]
set die_height      [expr {ceil(2 * $ring + [side_length $vertical_pads $io_width $io_gap])}]

# ----------------------------------------------------------------------------
# core
# ----------------------------------------------------------------------------
# Core edges sit on the site grid, 0.48 um across and one row up, which is
# also the Metal1 to Metal5 track grid, and the height is whole rows.
set site_width 0.48
set row_height 3.78
set margin     $::env(FLOORPLAN_CORE_MARGIN)

set core_x0     [expr {ceil(($ring + $margin) / $site_width) * $site_width}]
set core_y0     [expr {ceil(($ring + $margin) / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height) * $row_height}]

# The macro column, its west lane and some logic beside it set a floor on
# the width, which only a design far below its planned size reaches.
set macro_column 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_column [expr {max($macro_column, double([$master getWidth]) / $dbu)}]
    }
}
set min_width  [expr {100.0 + $macro_column + 100.0}]
set core_width [expr {$core_need / $core_height}]
if {$core_width < $min_width} {
    utl::warn FLW 901 "core width [format %.1f $core_width] um is below the macro column's [format %.1f $min_width] um"
    set core_width $min_width
}
set pad_width  [expr {ceil(2 * $ring + [side_length $horizontal_pads $io_width $io_gap])}]
set die_width  [expr {max(ceil(2 * $core_x0 + $core_width), $pad_width)}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::floorplan_io_gap $io_gap

# ----------------------------------------------------------------------------
# summary
# ----------------------------------------------------------------------------
set planned [expr {($cell_area * (1.0 + $allowance) + $macro_area) / ($core_width * $core_height)}]
puts "Floorplan: cells $cell_count, flops $flop_count"
puts [format "Floorplan: cell area %.0f um2 (flops as scan flops), allowance %.0f%%, macro area %.0f um2" \
    $cell_area [expr {100 * $allowance}] $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, planned utilisation %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $planned}]]
