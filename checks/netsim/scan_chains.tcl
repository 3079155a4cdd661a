# ============================================================================
# scan_chains.tcl  Scan chains traced in the layout database
# ============================================================================

set design $::env(SCAN_ODB)
set output $::env(SCAN_CHAINS)
set chains 4

if {![file exists $design]} {
    puts "CHAINS FAIL no database $design"
    exit 1
}
read_db $design
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# scan flops
# ----------------------------------------------------------------------------
# A scan flop has SCD and SCE. The clock gate also has SCE, but no SCD.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# links
# ----------------------------------------------------------------------------
# Repair may put buffers and inverters on a chain link after stitching.
# The loads of a link are followed through them, counting inversions.
proc chain_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match u_scan_omux_* [$inst getName]] && $pin eq "A1")} {
            lappend found [list $inst $inverted]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend found {*}[chain_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

# A flop whose clock pin is driven through an odd number of inverters
# captures on the falling edge of clk in shift. Buffers and the clock
# balance's delay cells pass the clock on (release 1.1: sym_clk_q's clock
# passes two delay cells after its inverter, and a trace that stopped at
# them counted it on the rising edge, one shift cycle too many in chain 0).
proc falling_edge {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $inverted
}

# ----------------------------------------------------------------------------
# chains
# ----------------------------------------------------------------------------
set failures 0
set handle [open $output w]
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set pad [$block findInst u_pad_smp_data_$chain]
    if {$pad eq "NULL"} {
        puts "CHAINS FAIL no pad u_pad_smp_data_$chain"
        exit 1
    }
    set net      [[$pad findITerm p2c] getNet]
    set inverted 0
    set members  {}
    set ending   ""
    while {1} {
        set loads [chain_loads $net $inverted]
        if {[llength $loads] != 1} {
            puts "CHAINS FAIL chain $chain forks or stops after [llength $members] flops ([llength $loads] scan loads)"
            incr failures
            break
        }
        lassign [lindex $loads 0] inst inverted
        if {[string match u_scan_omux_* [$inst getName]]} {
            set ending [$inst getName]
            break
        }
        lappend members [list [$inst getName] [expr {[falling_edge $inst] ? "fall" : "rise"}] $inverted]
        set net [[$inst findITerm Q] getNet]
        if {[llength $members] > [llength $flops]} {
            puts "CHAINS FAIL chain $chain loops"
            incr failures
            break
        }
    }
    if {$ending ne "u_scan_omux_$chain"} {
        puts "CHAINS FAIL chain $chain ends at '$ending', not at u_scan_omux_$chain"
        incr failures
    }

    # A falling-edge flop between rising-edge flops adds no shift cycle.
    set falling 0
    foreach member $members {
        if {[lindex $member 1] eq "fall"} {
            incr falling
        }
    }
    set cycles [expr {[llength $members] - $falling}]
    puts $handle "chain $chain flops [llength $members] falling $falling cycles $cycles inverted $inverted end $ending"
    set index 0
    foreach member $members {
        lassign $member name edge parity
        puts $handle "flop $chain $index $edge $parity $name"
        incr index
    }
    incr on_chain [llength $members]
    puts "chain $chain: [llength $members] flops, $falling on the falling edge, $cycles shift cycles, ends at $ending"
}

# ----------------------------------------------------------------------------
# reset nets
# ----------------------------------------------------------------------------
# Every net on a flop's reset pin is watched in shift, except those that a
# tie cell holds high.
set resets {}
set tied   0
foreach name $flops {
    set net [[[$block findInst $name] findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        puts "CHAINS FAIL flop $name has no reset net"
        incr failures
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$driver eq "sg13g2_tiehi"} {
        incr tied
    } else {
        dict set resets [$net getName] 1
    }
}
# The database escapes brackets in names, and the netlist does not.
foreach name [dict keys $resets] {
    puts $handle "reset [string map {\\ {}} $name]"
}
close $handle
puts "reset nets: [dict size $resets] watched, $tied flops tied high"

if {$on_chain != [llength $flops]} {
    puts "CHAINS FAIL $on_chain of [llength $flops] scan flops are on a chain"
    incr failures
}
if {$failures} {
    exit 1
}
puts "CHAINS PASS chains=$chains flops=$on_chain"
