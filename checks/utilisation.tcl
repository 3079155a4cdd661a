# ============================================================================
# utilisation.tcl  Core utilisation of the placed or final design
# ============================================================================

set design    $::env(LAYOUT_ODB)
set target    [expr {[info exists ::env(UTIL_TARGET_PCT)] ? $::env(UTIL_TARGET_PCT) : 56.0}]
set tolerance [expr {[info exists ::env(UTIL_TOLERANCE_PCT)] ? $::env(UTIL_TOLERANCE_PCT) : 1.0}]

if {![file exists $design]} {
    puts "CHECK utilisation FAIL no database $design"
    exit 1
}
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# areas
# ----------------------------------------------------------------------------
# Standard cells are every instance of LEF class CORE, tie cells and buffers
# included, except fillers and decaps, which only occupy what is left. Macros
# are the instances of class BLOCK at their LEF size. Pads, corners and bond
# pads lie outside the core and are not counted. The core area is the whole
# core box, the sample-bus lane included.
set cell_area   0.0
set cell_count  0
set fill_area   0.0
set macro_area  0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isCore]} {
        if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0.0 || $cell_count == 0 || $macro_count == 0} {
    puts "CHECK utilisation FAIL core $core_area um2, $cell_count cells, $macro_count macros in $design"
    exit 1
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
puts [format "%-24s %12.0f um2  %d cells" "standard cells" $cell_area $cell_count]
puts [format "%-24s %12.0f um2  %d macros" "macros" $macro_area $macro_count]
puts [format "%-24s %12.0f um2  (not counted)" "fillers and decaps" $fill_area]
puts [format "%-24s %12.0f um2  %.1f x %.1f um" "core" $core_area \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-24s %12.1f %%" "utilisation" $utilisation]

set figures [format "utilisation=%.1f%% target=%.1f%% cells_um2=%.0f macros_um2=%.0f core_um2=%.0f" \
    $utilisation $target $cell_area $macro_area $core_area]
if {abs($utilisation - $target) > $tolerance} {
    puts "CHECK utilisation FAIL $figures (more than $tolerance points off)"
    exit 1
}
puts "CHECK utilisation PASS $figures"
