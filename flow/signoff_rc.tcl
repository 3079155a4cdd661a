# ============================================================================
# signoff_rc.tcl  Routed-wire extraction as sign-off makes it
# ============================================================================

# Via resistance in ohm. The kit's LEF gives a tenth of these for the vias,
# and sign-off sets them on the technology before it extracts.
set signoff_via_ohms {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
}

# Sign-off extracts once at nominal and scales the capacitance by corner
# through the SPEF's unit.
set signoff_cap_unit {
    slow 1.12
    typ  1.0
    fast 0.88
}

# Drops the escapes that the tree builder puts before the slashes of the
# names it makes, as sign-off's copy of the layout does. A SPEF can be read
# back with plain names only, and endpoints then match sign-off's.
proc plain_signoff_names {} {
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
}

# Extracts the routed wires and writes them to spef with the corner's
# capacitance unit. The timer does not hold the result until it reads spef
# (with the path divider set to |).
proc extract_signoff_rc {corner spef} {
    plain_signoff_names
    foreach {layer ohms} $::signoff_via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # A second extraction in one session reuses the process corner.
    if {![info exists ::signoff_rc_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::signoff_rc_corner X
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

    file mkdir [file dirname $spef]
    set nominal $spef.nominal
    write_spef $nominal

    # The flat netlist's names hold slashes, so the divider is declared as |
    # and a reader takes each name whole. The unit carries the corner's scale.
    set input  [open $nominal r]
    set output [open $spef w]
    set unit   ""
    while {[gets $input line] >= 0} {
        if {$line eq "*DIVIDER /"} {
            set line "*DIVIDER |"
        }
        if {[string match {\*C_UNIT *} $line]} {
            set unit $line
            puts $output "*C_UNIT [dict get $::signoff_cap_unit $corner] PF"
            break
        }
        puts $output $line
    }
    fcopy $input $output
    close $input
    close $output
    file delete $nominal
    if {$unit ne "*C_UNIT 1 PF"} {
        error "extraction wrote capacitance unit '$unit', not 1 PF"
    }
    return $spef
}
