# ============================================================================
# gated_clocks.tcl  Activity of gated clocks from the simulated enables
# ============================================================================

# The dump leaves out the clock network, and the timer would give a gate's
# output its input clock's activity times its enable's duty. For a gate
# behind another gate that product counts the two enables as independent,
# where the second-level enables follow the work that the unit's gate lets
# through. Each gate's output therefore gets the pulses that the dump gives
# cycle by cycle: the edges of its root clock at which every gate on its
# path was enabled.

set ::gated_clocks_script [file join [file dirname [file normalize [info script]]] gated_clocks.py]

# ----------------------------------------------------------------------------
# clock graph
# ----------------------------------------------------------------------------
proc gated_net_name {net} {
    return [string map {\\ {}} [$net getName]]
}

proc gated_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name of an enable in the dump, or 0 or 1 where a tie cell drives it.
proc gated_enable {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "clock gate pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set driver [gated_driver $net]
    if {$driver ne ""} {
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tiehi* [$master getName]]} {
            return 1
        }
        if {[string match sg13g2_tielo* [$master getName]]} {
            return 0
        }
    }
    return [gated_net_name $net]
}

# Adds the nets from a clock net back to its gate, port or flop.
proc gated_trace {net graph_var seen_var} {
    upvar $graph_var graph $seen_var seen
    set name [gated_net_name $net]
    if {[info exists seen($name)]} {
        return
    }
    set seen($name) 1
    set driver [gated_driver $net]
    if {$driver eq ""} {
        if {[llength [$net getBTerms]] > 0} {
            lappend graph "root $name"
            return
        }
        error "clock net $name has no driver"
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    set pin    [[$driver getMTerm] getName]
    if {$pin eq "GCLK"} {
        return
    }
    if {[$master isPad]} {
        foreach iterm [$inst getITerms] {
            set pad_net [$iterm getNet]
            if {$pad_net ne "NULL" && [$pad_net getSigType] ni {POWER GROUND}
                && [llength [$pad_net getBTerms]] > 0} {
                lappend graph "buffer $name [gated_net_name $pad_net] 0"
                lappend graph "root [gated_net_name $pad_net]"
                return
            }
        }
        error "clock pad [$inst getName] has no port"
    }
    if {[string match sg13g2_mux2* $cell]} {
        set inputs {}
        foreach input {S A0 A1} {
            lappend inputs [$inst findITerm $input]
        }
        lappend graph "mux $name [gated_enable [lindex $inputs 0]] [gated_net_name [[lindex $inputs 1] getNet]] [gated_net_name [[lindex $inputs 2] getNet]]"
        foreach input [lrange $inputs 1 2] {
            gated_trace [$input getNet] graph seen
        }
        return
    }
    if {$pin eq "Q"} {
        set clock [$inst findITerm CLK]
        set data [$inst findITerm D]
        if {$clock eq "NULL" || $data eq "NULL"} {
            error "clock net $name is made by $cell [$inst getName], which has no CLK or D pin"
        }
        lappend graph "flop $name [gated_net_name [$clock getNet]] [gated_enable $data]"
        gated_trace [$clock getNet] graph seen
        return
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)} $cell]} {
        set invert [expr {[regexp {^sg13g2_(inv|clkinv)} $cell] ? 1 : 0}]
        lappend graph "buffer $name [gated_net_name [$input getNet]] $invert"
        gated_trace [$input getNet] graph seen
        return
    }
    error "clock net $name is driven by $cell [$inst getName], not a buffer, mux, gate, flop or pad"
}

# ----------------------------------------------------------------------------
# activity of each gate
# ----------------------------------------------------------------------------
# Returns the pulse table as a dict of gate {parent root_edges pulses
# before after}, where before and after are the timer's transitions per ns
# at the gate's output without and with the counted pulses.
proc gated_clock_activity {vcd scope start_ns end_ns out_dir} {
    set graph {}
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        set name [$inst getName]
        lappend gates $name
        lappend graph "gate $name [gated_net_name [$output getNet]] [gated_net_name [$clock getNet]]\
                       [gated_enable [$inst findITerm GATE]] [gated_enable [$inst findITerm SCE]]"
        gated_trace [$clock getNet] graph seen
    }
    set graph_file [file join $out_dir gated_clocks_graph.txt]
    set handle [open $graph_file w]
    puts $handle "# clock graph of [llength $gates] clock gates"
    puts $handle [join $graph \n]
    close $handle

    set table_file [file join $out_dir gated_clocks.txt]
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    if {[catch {exec $python $::gated_clocks_script \
            $vcd $scope $start_ns $end_ns $graph_file $table_file} message]} {
        error "clock pulses not counted: $message"
    }
    puts $message

    # Densities are set in transitions per ns, the command units' time, and
    # read back in transitions per second.
    set window [expr {double($end_ns - $start_ns)}]
    set counts [dict create]
    set handle [open $table_file]
    foreach line [split [read $handle] \n] {
        if {$line ne "" && ![string match #* $line]} {
            lassign $line gate parent source_edges count
            dict set counts $gate [list $parent $source_edges $count]
        }
    }
    close $handle
    if {[dict size $counts] != [llength $gates]} {
        error "[dict size $counts] of [llength $gates] clock gates counted"
    }

    # The timer's figures are all read before any is set, since each read
    # after a change propagates the activity again.
    set result [dict create]
    dict for {gate row} $counts {
        set before [expr {1e-9 * [lindex [get_property [get_pins $gate/GCLK] activity] 0]}]
        dict set result $gate [concat $row $before]
    }
    dict for {gate row} $counts {
        lassign $row parent source_edges count
        set density [expr {2.0 * $count / $window}]
        set duty [expr {$source_edges > 0 ? 0.5 * $count / $source_edges : 0.0}]
        set_power_activity -pins [get_pins $gate/GCLK] -density $density -duty $duty
    }

    # The timer must now give every gate's output its counted pulses.
    dict for {gate row} $result {
        lassign $row parent source_edges count before
        set density [expr {2.0 * $count / $window}]
        set after [expr {1e-9 * [lindex [get_property [get_pins $gate/GCLK] activity] 0]}]
        if {abs($after - $density) > 1e-3 * $density + 1e-9} {
            error "clock gate $gate output reads $after transitions per ns, counted $density"
        }
        dict set result $gate [list $parent $source_edges $count $before $after]
    }
    return $result
}

# A register clock pin below a gate's output, through the tree's buffers.
proc gated_leaf_pin {gate} {
    set net [[[ord::get_db_block] findInst $gate] findITerm GCLK]
    set net [$net getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"} {
                return "[[$iterm getInst] getName]/CLK"
            }
            set output [[$iterm getInst] findITerm X]
            if {$output eq "NULL"} {
                set output [[$iterm getInst] findITerm Y]
            }
            if {$next eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                set next [$output getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    return ""
}
