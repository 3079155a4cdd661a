# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed design
# ============================================================================

set design   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# utilisation
# ----------------------------------------------------------------------------
# The core holds the cells, buffers aside, plus the tree and repair
# allowance, and the macros, at the planned utilisation.
set cell_area  0.0
set placed     0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set placed [expr {$placed + $area}]
        if {![string match sg13g2_buf_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned   [expr {100 * ($cell_area * (1 + $::env(FLOORPLAN_ALLOWANCE)) + $macro_area) / $core_area}]
set actual    [expr {100 * ($placed + $macro_area) / $core_area}]
set target    [expr {100 * $::env(FLOORPLAN_UTILIZATION)}]
puts [format "utilisation: planned %.1f%% against %.1f%%, placed %.1f%%" $planned $target $actual]
if {abs($planned - $target) > 1.0} {
    fail [format "planned utilisation %.1f%% is not within 1 point of %.1f%%" $planned $target]
}
if {$::env(FLOORPLAN_UTILIZATION) != 0.56} {
    fail "FLOORPLAN_UTILIZATION is $::env(FLOORPLAN_UTILIZATION), not 0.56"
}

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(u_fb|u_ws|u_tap)(\d+)/u_sram$} [$inst getName] -> kind index]} {
        dict set macros $kind$index $inst
    }
}
foreach key {u_fb0 u_fb1 u_ws0 u_ws1 u_ws2 u_ws3 u_ws4 u_ws5 u_ws6 u_ws7 u_tap0 u_tap1} {
    if {![dict exists $macros $key]} {
        fail "macro $key is missing"
    }
}

# Each pair faces its channel: the lower macro in FS, the upper in N, with
# 140 um between them, rounded up to whole rows.
foreach {lower upper} {u_fb0 u_fb1 u_ws0 u_ws1 u_ws2 u_ws3 u_ws4 u_ws5 u_ws6 u_ws7 u_tap0 u_tap1} {
    if {![dict exists $macros $lower] || ![dict exists $macros $upper]} {
        continue
    }
    set low  [dict get $macros $lower]
    set high [dict get $macros $upper]
    if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0"} {
        fail "$lower and $upper are [$low getOrient] and [$high getOrient], not FS and N"
    }
    set channel [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
    if {$channel < 140.0 || $channel > 140.0 + 2 * 3.78} {
        fail [format "channel between %s and %s is %.1f um, not 140" $lower $upper $channel]
    }
}

# The macro column stands 100 um from the west edge, and the lane it leaves
# has no rows and no cells.
dict for {key inst} $macros {
    set west [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    if {$west < 100.0 || $west > 101.0} {
        fail [format "%s stands %.2f um from the core's west edge, not 100" $key $west]
    }
}
set lane_x1 [expr {[$core xMin] + round(100.0 * [$block getDbUnitsPerMicron])}]
set lane_y0 [tcl::mathfunc::min {*}[lmap inst [dict values $macros] {[$inst getBBox] yMin}]]
set lane_y1 [tcl::mathfunc::max {*}[lmap inst [dict values $macros] {[$inst getBBox] yMax}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $lane_x1 && [$box yMin] >= $lane_y0 && [$box yMax] <= $lane_y1} {
        fail "row [$row getName] reaches into the west lane"
        break
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $lane_x1 && [$box yMin] >= $lane_y0 && [$box yMax] <= $lane_y1} {
        fail "cell [$inst getName] lies in the west lane"
        break
    }
}

# The sequencer, ring, BIST controller and clock unit stay in the south band,
# below the frame buffers, except the symbol clock divider and its mux and
# reset synchroniser, which sit by the output unit, the BIST collars, and
# the root gates with their enable cones.
# The decision, residual, output and engine units stay east of the macro
# column, except the port and capture registers, their clock gates and the
# tap ports. Regions steer global placement and are then released, so the
# cells are judged by where they lie, with a margin for legalisation.
# Buffers, delay cells and inverters are left out, since the repair and tree
# steps place them along the wires.
set column_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
    }
}
# The unit root gates and their enable cones stand at the centre of the
# clock's sinks (specification section 8.4), found as region_release.tcl
# finds them: back from each gate's enable pin through nets of few loads.
set root_cluster [dict create]
foreach inst [$block getInsts] {
    if {![string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} {
        continue
    }
    dict set root_cluster [$inst getName] 1
    set front [list [[$inst findITerm GATE] getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next_front {}
        foreach net $front {
            if {$net eq "NULL" || [llength [$net getITerms]] > 4} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                if {[dict exists $root_cluster [$cell getName]]} {
                    continue
                }
                dict set root_cluster [$cell getName] 1
                if {[$cell findITerm Q] ne "NULL"} {
                    continue
                }
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next_front [$input getNet]
                    }
                }
            }
        }
        set front $next_front
    }
}

set band_top   [expr {[$core yMin] + round(200.0 * $dbu)}]
set band_slack [expr {round(2 * 3.78 * $dbu)}]
set east_slack [expr {round(20.0 * $dbu)}]
set control_total 0
set control_out   0
set east_total    0
set east_out      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[regexp {^u_core/(u_seq|u_ring|u_clkrst|u_mbist)/} $name]
        && ![regexp {^u_core/(u_mbist/u_collar_|u_clkrst/(divider|u_sym_clk_mux/|u_rst_sym/))} $name]
        && ![dict exists $root_cluster $name]} {
        incr control_total
        if {[$box yMax] > $band_top + $band_slack || [$box xMin] < $column_right - $east_slack} {
            incr control_out
        }
    }
    if {[regexp {^u_core/(u_dec|u_resid|u_out|u_xform)/} $name]
        && ![regexp {^u_core/u_dec/(u_tap_port|u_tap0|u_tap1)/} $name]
        && ![regexp {^u_core/u_xform/u_port/(g_port|u_ws)} $name]
        && !([regexp {^u_core/u_xform/u_port/[^/]+$} $name] && [regexp {^sg13g2_s?lgcp} [$master getName]])} {
        incr east_total
        if {[$box xMin] < $column_right - $east_slack} {
            incr east_out
        }
    }
}
if {$control_total == 0 || $east_total == 0} {
    fail "no control or east-column cells found ($control_total, $east_total)"
}
if {$control_out} {
    fail "$control_out of $control_total control cells lie outside the south band"
}
if {$east_out} {
    fail "$east_out of $east_total cells of the east-column units lie west of it"
}
puts "Floorplan: $control_total control cells in the south band, $east_total cells east of the macro column"

# ----------------------------------------------------------------------------
# pad sides
# ----------------------------------------------------------------------------
# The sides of the interface specification, section 1.
set expected [dict create \
    smp_clk west smp_data west smp_ch west smp_valid west smp_frame west \
    sym_clk east sym_data east sym_ch east sym_valid east sym_first east \
    clk south rst_n south ring_clk south ring_frame south ring_din south \
    ring_dout south test_mode south scan_en south]
set supplies [dict create \
    west  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0} \
    east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} \
    south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1} \
    north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}]

proc side_of {inst} {
    set die [[ord::get_db_block] getDieArea]
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    set best [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    return $best
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set port [regsub {\[\d+\]$} [$bterm getName] {}]
    set pad  ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        fail "port [$bterm getName] has no pad"
    } elseif {![dict exists $expected $port]} {
        fail "port [$bterm getName] is not in the interface"
    } elseif {[side_of $pad] ne [dict get $expected $port]} {
        fail "port [$bterm getName] is on the [side_of $pad] side, not [dict get $expected $port]"
    }
}

set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad*V* $master]} {
        dict incr counts "[side_of $inst] $master"
    }
}
dict for {side kinds} $supplies {
    dict for {master count} $kinds {
        set found [expr {[dict exists $counts "$side $master"] ? [dict get $counts "$side $master"] : 0}]
        if {$found != $count} {
            fail "$side side has $found $master, not $count"
        }
    }
}

# Some supply pads break the kit's rules where they abut another pad, so an
# I/O filler stands between every two pads and beside each corner.
set ring_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
        lappend ring_cells $inst
    }
}
foreach inst $ring_cells {
    set box [$inst getBBox]
    foreach other $ring_cells {
        if {$other eq $inst} {
            continue
        }
        set near [$other getBBox]
        if {[$box xMin] <= [$near xMax] && [$near xMin] <= [$box xMax]
            && [$box yMin] <= [$near yMax] && [$near yMin] <= [$box yMax]} {
            fail "[$inst getName] abuts [$other getName] with no I/O filler between"
        }
    }
}

# ----------------------------------------------------------------------------
# power grid
# ----------------------------------------------------------------------------
# TM2.bR: TopMetal2 lines wider than 5 um keep 5 um from a line that runs
# beside them for over 50 um.
set lines {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set wide  [expr {5.0 * $dbu}]
set space [expr {5.0 * $dbu}]
set run   [expr {50.0 * $dbu}]
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
        if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} {
            continue
        }
        set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {($x_run > $run && $y_gap > 0 && $y_gap < $space) || ($y_run > $run && $x_gap > 0 && $x_gap < $space)} {
            fail [format "TM2.bR: %s and %s TopMetal2 lines %.2f um apart near (%.1f, %.1f)" \
                $net_a $net_b [um [expr {max($x_gap, $y_gap)}]] [um $ax0] [um $ay0]]
        }
    }
}
puts "power grid: $count TopMetal2 lines checked against TM2.bR"

# ----------------------------------------------------------------------------
# scan chains
# ----------------------------------------------------------------------------
# Each chain runs from its smp_data pad through SCD and Q to its scan-out mux.
proc pad_net {port direction} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[[$iterm getInst] findITerm [expr {$direction eq "in" ? "p2c" : "c2p"}]] getNet]
        }
    }
    return NULL
}

# Buffers that placement put on a net are followed through.
proc functional_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[functional_loads $out]
            }
        } elseif {[[$iterm getMTerm] getName] ne "SCD" && ![string match u_scan_omux_* [$inst getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# The net that a buffer tree grows from.
proc root_net {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out]
            }
        } elseif {$name eq "SCD" || ($name eq "A1" && [string match u_scan_omux_* [$inst getName]])} {
            lappend found $iterm
        }
    }
    return $found
}

set scan_en [pad_net scan_en in]
set on_chain [dict create]
set lengths  {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net    [pad_net "smp_data\[$chain\]" in]
    set length 0
    set tail   ""
    set ending ""
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [scan_loads $net] {
            if {[[$iterm getMTerm] getName] eq "A1"} {
                set ending [$iterm getInst]
            } elseif {$next ne ""} {
                fail "chain $chain forks at net [$net getName]"
            } else {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $on_chain [$next getName]]} {
            break
        }
        dict set on_chain [$next getName] $chain
        incr length
        set tail $next
        set net [[$next findITerm Q] getNet]
    }
    if {$tail eq "" || $ending eq "" || [$ending getName] ne "u_scan_omux_$chain"} {
        fail "chain $chain does not end on u_scan_omux_$chain/A1"
    } else {
        # A synchroniser's first stage feeds one flop's D and nothing else.
        set loads [functional_loads [[$tail findITerm Q] getNet]]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            fail "chain $chain ends on [$tail getName], which feeds only one flop's D"
        }
    }
    if {[$block findInst u_scan_tie_$chain] ne "NULL"} {
        fail "u_scan_tie_$chain is still in the netlist"
    }
    lappend lengths $length
}
puts "scan chains: [join $lengths {, }] flops"

set flops     0
set unchained 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [root_net [$sce getNet]] ne $scan_en} {
        fail "[$inst getName]/SCE is not on scan_en"
    }
    if {$scd eq "NULL"} {
        if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
            fail "flop [$inst getName] is no scan flop"
        }
        continue
    }
    incr flops
    if {![dict exists $on_chain [$inst getName]] && [incr unchained] <= 10} {
        fail "scan flop [$inst getName] is on no chain"
    }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    fail "chains differ by [expr {$longest - $shortest}] flops"
}
if {[dict size $on_chain] != $flops} {
    fail "[dict size $on_chain] of $flops scan flops are on the chains"
}

# ----------------------------------------------------------------------------
# routing layers
# ----------------------------------------------------------------------------
# Signals run on Metal1 to Metal5 only.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MIN_ROUTING_LAYER) ni $layers || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within Metal1 to Metal5"
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] floorplan and scan targets missed"
    exit 1
}
puts "CHECK PASS: floorplan and scan targets"
