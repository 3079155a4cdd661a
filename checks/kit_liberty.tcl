# ============================================================================
# kit_liberty.tcl  Kit Liberty of cells, pads and macros by corner
# ============================================================================

# The kit names each library's corners in its own way, and the SRAM fast
# corner is characterised at -55 C.
set kit_corners [dict create \
    slow {stdcell slow_1p08V_125C  io slow_1p08V_3p0V_125C  sram slow_1p08V_125C} \
    typ  {stdcell typ_1p20V_25C    io typ_1p2V_3p3V_25C     sram typ_1p20V_25C} \
    fast {stdcell fast_1p32V_m40C  io fast_1p32V_3p6V_m40C  sram fast_1p32V_m55C}]

# Reads the libraries of one corner for the cells and macros in the database.
# For power, the SRAM views are read from run-time copies in power_dir in
# which each port's clock-to-output arc becomes a combinational arc from its
# memory enable. The timer gives the outputs of a cell with clocked arcs but
# no sequential function no activity, and every net behind them none
# either, whatever the dump holds. An arc from the clock would carry the
# clocks onto those nets and their buffers into the clock group.
proc read_kit_liberty {corner {power_dir ""}} {
    set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set name [dict get $::kit_corners $corner]
    set files [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $name stdcell].lib \
        $kit/sg13g2_io/lib/sg13g2_io_[dict get $name io].lib]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [lsearch -exact $macros [$master getName]] < 0} {
            lappend macros [$master getName]
            lappend files $kit/sg13g2_sram/lib/[$master getName]_[dict get $name sram].lib
        }
    }
    set read {}
    foreach file $files {
        if {![file exists $file]} {
            error "no Liberty $file"
        }
        if {$power_dir ne "" && [string match */sg13g2_sram/* $file]} {
            set handle [open $file]
            set text [read $handle]
            close $handle
            set arcs [regsub -all {related_pin\s*:\s*"(\w)_CLK"\s*;\s*timing_type\s*:\s*rising_edge\s*;} $text \
                {related_pin : "\1_MEN" ; timing_type : combinational ;} text]
            if {$arcs == 0} {
                error "no clock-to-output arc in $file"
            }
            file mkdir $power_dir
            set file [file join $power_dir [file tail $file]]
            set handle [open $file w]
            puts -nonewline $handle $text
            close $handle
        }
        read_liberty $file
        lappend read $file
    }
    return $read
}
