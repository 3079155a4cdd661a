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
proc read_kit_liberty {corner} {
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
    foreach file $files {
        if {![file exists $file]} {
            error "no Liberty $file"
        }
        read_liberty $file
    }
    return $files
}
