# ============================================================================
# gate_coverage.tcl  Clock-gate coverage of the register flops
# ============================================================================

set design   $::env(LAYOUT_ODB)
set out_dir  $::env(CHECK_OUT)
set min_pct  [expr {[info exists ::env(GATE_MIN_PCT)] ? $::env(GATE_MIN_PCT) : 90.0}]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

if {![file exists $design]} {
    puts "CHECK gate_coverage FAIL no database $design"
    exit 1
}
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# clock path tracing
# ----------------------------------------------------------------------------
# A clock pin is traced back through buffers, inverters and the functional
# input of each clock mux, to a pad, a port or a register. The gates met on
# the way are returned nearest first. Results are kept per net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc gates_above {net} {
    global gates_of_net
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists gates_of_net($key)]} {
        return $gates_of_net($key)
    }
    set gates_of_net($key) {}
    set driver [net_driver $net]
    set found  {}
    if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp* -
            sg13g2_lgcp* {
                set found [linsert [gates_above [[$inst findITerm CLK] getNet]] 0 $inst]
            }
            sg13g2_buf* -
            sg13g2_clkbuf* -
            sg13g2_inv* -
            sg13g2_clkinv* -
            sg13g2_dlygate* {
                set found [gates_above [[$inst findITerm A] getNet]]
            }
            sg13g2_mux2* {
                set found [gates_above [[$inst findITerm A0] getNet]]
            }
        }
    }
    set gates_of_net($key) $found
    return $found
}

# A net on the divided clock traces back to the divider's mux.
proc on_divided_clock {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match u_core/u_clkrst/u_sym_clk_mux/* [$inst getName]]} {
            return 1
        }
        set next "NULL"
        foreach pin {CLK A A0} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [[$inst findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return 0
}

proc is_root_gate {inst} {
    return [string match u_core/u_clkrst/u_gate_*/* [$inst getName]]
}

# Generate indices are folded, so each synchroniser bank is one line.
proc module_of {inst} {
    set path [join [lrange [split [$inst getName] /] 0 end-1] /]
    return [regsub -all {\\?\[\d+\\?\]} $path {[*]}]
}

proc unit_of {inst} {
    return [join [lrange [split [$inst getName] /] 0 1] /]
}

# ----------------------------------------------------------------------------
# flops
# ----------------------------------------------------------------------------
set flops      0
set any_gate   0
set root_gate  0
set two_level  0
set ungated    {}
array set unit_flops {}
array set unit_root  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        fail "flop [$inst getName] has no clock net"
        continue
    }
    incr flops
    set unit [unit_of $inst]
    incr unit_flops($unit)
    set gates [gates_above [$clock_pin getNet]]
    if {[llength $gates] == 0} {
        lappend ungated $inst
        continue
    }
    incr any_gate
    set roots 0
    foreach gate $gates {
        incr roots [is_root_gate $gate]
    }
    if {$roots} {
        incr root_gate
        incr unit_root($unit)
        if {[llength $gates] > $roots} {
            incr two_level
        }
    }
}
if {$flops == 0} {
    puts "CHECK gate_coverage FAIL no flops found in $design"
    exit 1
}

# ----------------------------------------------------------------------------
# gates
# ----------------------------------------------------------------------------
# Each root gate stands ahead of its tree, with no gate above it, and clocks
# flops. Every other gate sits behind a root gate, except in the units that
# the specification's root-gate table leaves ungated and on the divided
# clock, which runs from the divider for the forwarded clock.
set gated_units {u_core/u_xform u_core/u_dec u_core/u_resid u_core/u_out u_core/u_smp_in u_core/u_mbist u_core/u_seq}
set root_names  {}
set orphans     [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_slgcp* $master] && ![string match sg13g2_lgcp* $master]} {
        continue
    }
    set above [gates_above [[$inst findITerm CLK] getNet]]
    if {[is_root_gate $inst]} {
        lappend root_names [$inst getName]
        if {[llength $above]} {
            fail "root gate [$inst getName] sits behind [[lindex $above 0] getName]"
        }
        continue
    }
    set behind_root 0
    foreach gate $above {
        incr behind_root [is_root_gate $gate]
    }
    if {!$behind_root && [on_divided_clock [[$inst findITerm CLK] getNet]]} {
        puts "note: [$inst getName] gates the sym bus registers on the divided clock, whose root is the divider"
    } elseif {!$behind_root} {
        dict lappend orphans [unit_of $inst] [$inst getName]
    }
}
foreach name $root_names {
    set loads 0
    set gclk  [[[$block findInst $name] findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
        foreach inst [$block getInsts] {
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [lsearch -exact [gates_above [$pin getNet]] [$block findInst $name]] >= 0} {
                incr loads
            }
        }
    }
    if {$loads == 0} {
        fail "root gate $name clocks nothing"
    }
}
dict for {unit names} $orphans {
    set text "[llength $names] second-level gates in $unit have no root gate above"
    if {$unit in $gated_units} {
        fail $text
    } else {
        puts "note: $text, and the specification gives this unit none"
    }
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
set any_pct  [expr {100.0 * $any_gate / $flops}]
set root_pct [expr {100.0 * $root_gate / $flops}]
set two_pct  [expr {100.0 * $two_level / $flops}]
puts [format "%-26s %8s" "flops" $flops]
puts [format "%-26s %8d %6.1f%%" "behind any gate" $any_gate $any_pct]
puts [format "%-26s %8d %6.1f%%" "behind a root gate" $root_gate $root_pct]
puts [format "%-26s %8d %6.1f%%" "behind two levels" $two_level $two_pct]
puts [format "%-26s %8d" "root gates" [llength $root_names]]
puts ""
puts [format "%-22s %8s %12s" "unit" "flops" "root-gated"]
foreach unit [lsort [array names unit_flops]] {
    set rooted [expr {[info exists unit_root($unit)] ? $unit_root($unit) : 0}]
    puts [format "%-22s %8d %12d" $unit $unit_flops($unit) $rooted]
}

# Ungated flops by module, with every name in the report file.
array set by_module {}
set listing [open $out_dir/ungated_flops.txt w]
foreach inst $ungated {
    incr by_module([module_of $inst])
    puts $listing "[module_of $inst] [$inst getName]"
}
close $listing
puts ""
puts [format "%-48s %6s" "module with ungated flops" "flops"]
foreach module [lsort [array names by_module]] {
    puts [format "%-48s %6d" $module $by_module($module)]
}
puts "ungated flops listed in $out_dir/ungated_flops.txt"

if {$any_pct < $min_pct} {
    fail [format "%.1f%% of flops behind a gate, below %.1f%%" $any_pct $min_pct]
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
set figures [format "flops=%d gated=%.1f%% root=%.1f%% two_level=%.1f%% ungated=%d" \
    $flops $any_pct $root_pct $two_pct [llength $ungated]]
if {[llength $failures]} {
    puts "CHECK gate_coverage FAIL $figures misses=[llength $failures]"
    exit 1
}
puts "CHECK gate_coverage PASS $figures"
