# ============================================================================
# ir_drop.tcl  Static IR drop of VDD and VSS from the core pads
# ============================================================================

set design    $::env(LAYOUT_ODB)
set powers    $::env(IR_INSTANCES)
set out_dir   $::env(CHECK_OUT)
set factor    [expr {[info exists ::env(IR_FACTOR)] ? $::env(IR_FACTOR) : 1.25}]
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
set pixel_um  [expr {[info exists ::env(IR_MAP_PIXEL_UM)] ? $::env(IR_MAP_PIXEL_UM) : 6.0}]
set failures  {}

proc fail {text} {
    puts "CHECK ir_drop FAIL $text"
    exit 1
}

foreach file [list $design $powers] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
file mkdir $out_dir
read_db $design
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# full-load power of each instance
# ----------------------------------------------------------------------------
# The power check writes each instance's power at the typical corner from
# the workload's activity on extracted wires, pads left out. No Liberty is
# read here, so the solver takes these figures alone.
set handle [open $powers]
set watts  [dict create]
set header [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^# (database|parasitics|window_ns|volts) (.*)$} $line -> key value]} {
        dict set header $key $value
    } elseif {[regexp {^(\S+)\t(\S+)$} $line -> name value]} {
        dict set watts $name $value
    } elseif {![string match "#*" $line]} {
        fail "line not understood in $powers: $line"
    }
}
close $handle
foreach key {database parasitics window_ns volts} {
    if {![dict exists $header $key]} {
        fail "$powers gives no $key"
    }
}
if {[file normalize [dict get $header database]] ne [file normalize $design]} {
    fail "$powers is the power of [dict get $header database], not of $design"
}
set volts [dict get $header volts]
puts "database    $design"
puts "power       $powers (parasitics [dict get $header parasitics], window [dict get $header window_ns] ns)"

set full_load 0.0
set found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $watts $name]} {
        set value [dict get $watts $name]
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$factor * $value}]
        set full_load [expr {$full_load + $value}]
        incr found
    }
}
if {$found != [dict size $watts]} {
    fail "[expr {[dict size $watts] - $found}] instances of $powers are not in the database"
}
puts [format "full load   %.3f mW of cells and macros, solved at %.2f times, %.3f mW" \
    [expr {1000.0 * $full_load}] $factor [expr {1000.0 * $factor * $full_load}]]

# ----------------------------------------------------------------------------
# sources
# ----------------------------------------------------------------------------
# Each rail is fed from the bond pads of its five core supply pads, at the
# supply voltage, on TopMetal2. The pads' own cells carry the rails round
# the I/O ring to the core ring's connections.
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net master source_volts} [list VDD sg13g2_IOPadVdd $volts VSS sg13g2_IOPadVss 0.0] {
    set vsrc [open $out_dir/$net.vsrc w]
    set pads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set bond [$block findInst IO_BOND_[$inst getName]]
        if {$bond eq "NULL"} {
            fail "supply pad [$inst getName] has no bond pad"
        }
        set box [$bond getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $vsrc [format "%.3f, %.3f, %.3f, %s" $x $y [expr {[$box getDX] / double($dbu)}] $source_volts]
        lappend pads [format "%s (%.1f, %.1f)" [$inst getName] $x $y]
    }
    close $vsrc
    puts "sources     $net: [join $pads {, }]"
    if {[llength $pads] != 5} {
        fail "$net has [llength $pads] core supply pads, not 5"
    }
}

# ----------------------------------------------------------------------------
# solution per rail
# ----------------------------------------------------------------------------
# Sheet and via resistances are the kit's, from the technology LEF in the
# database, since no layer RC is set in this session. The grid is resistive,
# so the drop scales with the current and the full-load figure is the
# solved one divided by the factor.
foreach net {VDD VSS} {
    tee -quiet -variable report [list analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.rpt]
    puts [string trim $report]
    if {![regexp {Worstcase IR drop: *(\S+) V} $report -> worst]
        || ![regexp {Total power *: *(\S+) W} $report -> total]} {
        fail "no IR report for $net"
    }
    # The report gives the power to three digits.
    if {abs($total - $factor * $full_load) > 0.01 * $factor * $full_load} {
        fail [format "the solver drew %.3f mW on %s, not the %.3f mW given" \
            [expr {1000.0 * $total}] $net [expr {1000.0 * $factor * $full_load}]]
    }
    set drop($net) [expr {1000.0 * $worst}]
}

# ----------------------------------------------------------------------------
# drop map at the cell and macro pins
# ----------------------------------------------------------------------------
# The solver gives the voltage of every instance supply pin, which lies on
# Metal1, the worst layer, since every cell draws its current there. The
# map shows VDD on the left and VSS on the right, each from no drop (blue)
# to its own worst drop (red), with grey where no pin lies.
proc colour {fraction} {
    set stops {{0.0 40 60 200} {0.35 40 180 220} {0.6 80 200 80} {0.8 240 210 40} {1.0 220 30 30}}
    for {set i 1} {$i < [llength $stops]} {incr i} {
        lassign [lindex $stops [expr {$i - 1}]] low r0 g0 b0
        lassign [lindex $stops $i] high r1 g1 b1
        if {$fraction <= $high} {
            set t [expr {($fraction - $low) / ($high - $low)}]
            return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
                [expr {round($b0 + $t * ($b1 - $b0))}]]
        }
    }
    return [lrange [lindex $stops end] 1 end]
}

proc png_chunk {kind data} {
    set body $kind$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set die    [$block getDieArea]
set width  [expr {int(ceil([$die dx] / double($dbu) / $pixel_um))}]
set height [expr {int(ceil([$die dy] / double($dbu) / $pixel_um))}]
set gap    4
foreach net {VDD VSS} {
    set handle [open $out_dir/$net.voltage.csv]
    gets $handle
    set map_worst($net) 0.0
    set worst_layer($net) none
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set pin_drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
        set key $net,[expr {int($x / $pixel_um)}],[expr {$height - 1 - int($y / $pixel_um)}]
        if {![info exists map($key)] || $pin_drop > $map($key)} {
            set map($key) $pin_drop
        }
        if {$pin_drop > $map_worst($net)} {
            set map_worst($net) $pin_drop
            set worst_layer($net) $layer
        }
    }
    close $handle
}

set rows ""
set empty [binary format c3 {200 200 200}]
for {set row 0} {$row < $height} {incr row} {
    append rows [binary format c 0]
    foreach net {VDD VSS} {
        for {set column 0} {$column < $width} {incr column} {
            if {[info exists map($net,$column,$row)] && $map_worst($net) > 0.0} {
                append rows [binary format c3 [colour [expr {min(1.0, $map($net,$column,$row) / $map_worst($net))}]]]
            } else {
                append rows $empty
            }
        }
        if {$net eq "VDD"} {
            append rows [string repeat [binary format c3 {255 255 255}] $gap]
        }
    }
}
set picture [open $out_dir/ir_drop.png wb]
puts -nonewline $picture [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $picture [png_chunk IHDR [binary format IIccccc [expr {2 * $width + $gap}] $height 8 2 0 0 0]]
puts -nonewline $picture [png_chunk IDAT [zlib compress $rows 9]]
puts -nonewline $picture [png_chunk IEND ""]
close $picture
puts "map         $out_dir/ir_drop.png, [expr {2 * $width + $gap}] x $height pixels of $pixel_um um"

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
puts ""
puts [format "%-6s %14s %14s %14s %14s %8s" rail "full load (mV)" "(% of VDD)" "x$factor (mV)" "(% of VDD)" layer]
set figures {}
foreach net {VDD VSS} {
    set scaled  $drop($net)
    set full    [expr {$scaled / $factor}]
    set percent [expr {100.0 * $scaled / 1000.0 / $volts}]
    puts [format "%-6s %14.3f %13.3f%% %14.3f %13.3f%% %8s" $net $full [expr {$percent / $factor}] \
        $scaled $percent $worst_layer($net)]
    append figures [format " %s_mv=%.2f %s_pct=%.3f" [string tolower $net] $scaled [string tolower $net] $percent]
    if {$percent > $limit_pct} {
        lappend failures [format "%s drops %.3f%% of VDD at %.2f times full load, above %.1f%%" $net $percent $factor $limit_pct]
    }
}
foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "CHECK ir_drop FAIL factor=$factor$figures misses=[llength $failures]"
    exit 1
}
puts "CHECK ir_drop PASS factor=$factor$figures"
