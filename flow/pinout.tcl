# ============================================================================
# pinout.tcl  Pad table of the chip from its layout
# ============================================================================

set design $::env(PINOUT_ODB)
set output $::env(PINOUT_RST)
set source [expr {[info exists ::env(PINOUT_SOURCE)] ? $::env(PINOUT_SOURCE) : $design}]

read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# functions by port
# ----------------------------------------------------------------------------
# A bus may be split into bit ranges where its bits differ.
set functions [dict create \
    smp_clk           "sample clock, 40.96 MHz, from the front end" \
    smp_data\[15:8\]  "chip sample, I" \
    smp_data\[7:4\]   "chip sample, Q" \
    smp_data\[3:0\]   "chip sample, Q; scan chain input in test mode" \
    smp_ch            "channel of the chip" \
    smp_valid         "chip transferred on this edge" \
    smp_frame         "chip 0 of an interval" \
    sym_clk           "forwarded symbol clock, 66.5 MHz" \
    sym_data\[15:8\]  "soft symbol, I" \
    sym_data\[7:4\]   "soft symbol, Q" \
    sym_data\[3:0\]   "soft symbol, Q; scan chain output in test mode" \
    sym_ch            "channel of the symbol" \
    sym_valid         "symbol transferred on this edge" \
    sym_first         "first symbol of a channel's interval" \
    clk               "core clock, 133 MHz" \
    rst_n             "chip reset, active low" \
    ring_clk          "register ring clock, 10 MHz" \
    ring_frame        "ring frame from the host" \
    ring_din          "ring data from the host" \
    ring_dout         "ring data to the host" \
    test_mode         "scan mode, 0 in normal operation" \
    scan_en           "scan shift enable, 0 in normal operation" \
    VDD               "core supply, 1.2 V" \
    VSS               "core ground" \
    IOVDD             "I/O supply, 3.3 V" \
    IOVSS             "I/O ground"]

proc function_of {name} {
    if {[dict exists $::functions $name]} {
        return [dict get $::functions $name]
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        if {[dict exists $::functions $base]} {
            return [dict get $::functions $base]
        }
        dict for {key text} $::functions {
            if {[regexp "^${base}\\\[(\\d+):(\\d+)\\\]$" $key -> high low] && $bit <= $high && $bit >= $low} {
                return $text
            }
        }
    }
    error "pinout: no function for port $name"
}

# ----------------------------------------------------------------------------
# pads
# ----------------------------------------------------------------------------
# A pad's side is the core edge that its whole cell lies beyond.
proc side_of {box} {
    global core
    set sides {}
    if {[$box xMax] <= [$core xMin]} { lappend sides west }
    if {[$box xMin] >= [$core xMax]} { lappend sides east }
    if {[$box yMax] <= [$core yMin]} { lappend sides south }
    if {[$box yMin] >= [$core yMax]} { lappend sides north }
    if {[llength $sides] != 1} {
        error "pinout: a pad at ([$box xMin], [$box yMin]) lies on no single side"
    }
    return [lindex $sides 0]
}

# A signal pad is named by the port on its pad pin, a supply pad by its
# supply.
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    if {[$master getType] eq "PAD_POWER"} {
        set name [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} \
            [$master getName]]
        set direction [expr {[string match *VSS $name] ? "ground" : "supply"}]
    } else {
        set name ""
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
            set name [[lindex [$net getBTerms] 0] getName]
        }
        set direction [dict get {PAD_INPUT input PAD_OUTPUT output} [$master getType]]
    }
    if {$name eq ""} {
        error "pinout: pad [$inst getName] has no port"
    }

    # The bond pad on the pad cell's outer edge carries the pad's name.
    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        error "pinout: pad [$inst getName] has no bond pad"
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set side [side_of [$inst getBBox]]
    lappend rows [list $name $side $x $y $direction [$master getName] [function_of $name]]
}
if {[llength $rows] != 66} {
    error "pinout: [llength $rows] pads, not 66"
}

# ----------------------------------------------------------------------------
# order along each side
# ----------------------------------------------------------------------------
# Pads are counted counterclockwise: the west side from its north end, the
# south side from its west end, the east side from its south end and the
# north side from its east end.
set table {}
foreach {side key order} {west 3 -decreasing south 2 -increasing east 3 -increasing north 2 -decreasing} {
    set count 0
    foreach row [lsort -real $order -index $key [lsearch -all -inline -index 1 $rows $side]] {
        lappend table [linsert $row 2 [incr count]]
    }
}

# ----------------------------------------------------------------------------
# table
# ----------------------------------------------------------------------------
set columns {Pad Side Order "x (um)" "y (um)" Direction "Pad cell" Function}
set cells {}
foreach row $table {
    lassign $row name side order x y direction cell function
    lappend cells [list "``$name``" $side $order [format %.1f $x] [format %.1f $y] $direction "``$cell``" $function]
}
set widths {}
foreach column $columns index [lsearch -all $columns *] {
    set width [string length $column]
    foreach row $cells {
        set width [expr {max($width, [string length [lindex $row $index]])}]
    }
    lappend widths $width
}
proc table_line {values widths} {
    set line ""
    foreach value $values width $widths {
        append line [format "%-*s  " $width $value]
    }
    return [string trimright $line]
}
set rule [table_line [lmap width $widths {string repeat = $width}] $widths]

set handle [open $output w]
puts $handle ".. =========================================================================="
puts $handle ".. pinout.rst  Pads of the chip with their bond-pad centres"
puts $handle ".. =========================================================================="
puts $handle ".. Generated by flow/pinout.tcl (make pinout) from [file tail $source];"
puts $handle ".. edit the generator, not this file."
puts $handle ""
puts $handle "The 66 pads are listed below counterclockwise, from the north end of the"
puts $handle "west side. The order counts along each side in that direction, and the"
puts $handle "bond-pad centre is given in die coordinates from the lower left corner."
puts $handle ""
puts $handle $rule
puts $handle [table_line $columns $widths]
puts $handle $rule
foreach row $cells {
    puts $handle [table_line $row $widths]
}
puts $handle $rule
close $handle
puts "pinout: [llength $table] pads written to $output"
