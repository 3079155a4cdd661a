# ============================================================================
# clock_tree.tcl  Insertion delay and skew of each clock
# ============================================================================

set design  $::env(LAYOUT_ODB)
set corner  $::env(CLOCK_CORNER)
set sdc     $::env(CLOCK_SDC)
set spef    [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

foreach file [list $design $sdc] {
    if {![file exists $file]} {
        puts "CHECK clock_tree FAIL $corner no file $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# design, libraries, constraints and parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] kit_liberty.tcl]
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
read_kit_liberty $corner
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tree is reported at the corner's nominal delays, so the SDC's derates
# are removed after it is read.
unset_timing_derate

if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "CHECK clock_tree FAIL $corner no parasitics $spef"
        exit 1
    }
    read_spef $spef
    puts "parasitics  $spef"

    # Every driver must find its net in the SPEF, or the file is not this
    # design's. The nets between a port and its pad lie inside the pad cell,
    # and nets without loads carry no wire, so neither needs any.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
            $annotation -> count listing partial]} {
        puts $annotation
        puts "CHECK clock_tree FAIL $corner parasitic annotation report not understood"
        exit 1
    }
    set missing {}
    foreach name [split [string trim $listing] \n] {
        set name [string trim $name]
        if {$name eq "" || [string first / $name] < 0 || [string match */pad $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing] + $partial > 0} {
        puts "CHECK clock_tree FAIL $corner [llength $missing] drivers without parasitics, $partial partly without, first [lindex $missing 0]"
        exit 1
    }
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, no SPEF given"
}

# ----------------------------------------------------------------------------
# clock arrival at each register clock pin
# ----------------------------------------------------------------------------
# Each path at a clock pin names its clock and launching edge in its tag.
# The edge time is taken off, so what is left is the insertion delay from the
# clock's port. A generated clock counts from its master's port, through the
# divider. Registers trigger on the rising edge at their clock pin.
proc edge_time {clock edge} {
    set waveform [[sta::find_clock $clock] waveform]
    return [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
}

proc pin_latencies {pin} {
    set latencies [dict create]
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag  [$path tag]
            if {![regexp {^\d+ \S+ \^max (\S+) ([\^v]) \(clock } $tag -> clock edge]} {
                continue
            }
            set latency [expr {[$path arrival] - [edge_time $clock $edge]}]
            if {![dict exists $latencies $clock] || $latency > [dict get $latencies $clock]} {
                dict set latencies $clock $latency
            }
        }
        $paths finish
    }
    return $latencies
}

# The largest late slew of either edge, at the corner's nominal delays.
proc pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set slew [expr {max($slew, [$vertex slew $edge max])}]
        }
    }
    return $slew
}

sta::find_timing_cmd 1
set registers [dict create]
set macros    [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        fail "register pin [get_full_name $pin] is not in the database"
        continue
    }
    set latencies [pin_latencies $pin]
    if {[dict size $latencies] == 0} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set slew [pin_slew $pin]
    dict for {clock latency} $latencies {
        set entry [list [get_full_name $pin] $latency $iterm $slew]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macros $clock $entry
        } else {
            dict lappend registers $clock $entry
        }
    }
}
if {[dict size $registers] == 0} {
    puts "CHECK clock_tree FAIL $corner no clocked registers in $design"
    exit 1
}
if {[llength $unclocked]} {
    set units [dict create]
    foreach name $unclocked {
        dict incr units [join [lrange [split $name /] 0 1] /]
    }
    set counts {}
    dict for {unit count} $units {
        lappend counts "$unit $count"
    }
    fail "[llength $unclocked] register clock pins have no clock: [join $counts {, }]"
}

# ----------------------------------------------------------------------------
# tree cells above each register
# ----------------------------------------------------------------------------
# A register whose clock reaches it through no buffer or inverter from its
# source has no tree above it.
proc buffers_above {net} {
    global buffers_of_net
    set key [$net getName]
    if {[info exists buffers_of_net($key)]} {
        return $buffers_of_net($key)
    }
    set buffers_of_net($key) 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst  [$iterm getInst]
        set input ""
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf* - sg13g2_clkbuf* - sg13g2_inv* - sg13g2_clkinv* - sg13g2_dlygate* {
                set input A
            }
            sg13g2_slgcp* - sg13g2_lgcp* {
                set input CLK
            }
            sg13g2_mux2* {
                set input A0
            }
        }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            set count [buffers_above [[$inst findITerm $input] getNet]]
            if {$input eq "A"} {
                incr count
            }
        }
    }
    set buffers_of_net($key) $count
    return $count
}

# ----------------------------------------------------------------------------
# unit root gate above each register
# ----------------------------------------------------------------------------
# A clock pin belongs to the root gate that it reaches through buffers,
# inverters and second-level gates. One that meets a mux, a divider or the
# clock's port first is free.
set root_gates [lsort [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} continue
    $inst getName
}]]

proc root_gate {net} {
    global root_of_net
    set key [$net getName]
    if {[info exists root_of_net($key)]} {
        return $root_of_net($key)
    }
    set root_of_net($key) ""
    set root ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst  [$iterm getInst]
        set input ""
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf* - sg13g2_clkbuf* - sg13g2_inv* - sg13g2_clkinv* - sg13g2_dlygate* {
                set input A
            }
            sg13g2_slgcp* - sg13g2_lgcp* {
                if {[lsearch -exact $::root_gates [$inst getName]] >= 0} {
                    set root [$inst getName]
                } else {
                    set input CLK
                }
            }
        }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            set root [root_gate [[$inst findITerm $input] getNet]]
        }
    }
    set root_of_net($key) $root
    return $root
}

set groups [dict create]
foreach {kind table} [list registers $registers macros $macros] {
    dict for {clock entries} $table {
        foreach entry $entries {
            set root [root_gate [[lindex $entry 2] getNet]]
            set group [expr {$root eq "" ? "free" : [lindex [split $root /] 2]}]
            dict lappend groups [list $clock $group] [list $kind {*}$entry]
        }
    }
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
proc summary {entries} {
    set values {}
    foreach entry $entries {
        lappend values [expr {[lindex $entry 1] * 1e9}]
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low  [lindex $values 0]
    set high [lindex $values end]
    return [list [llength $values] $low $high [expr {$total / [llength $values]}] [expr {$high - $low}]]
}

puts ""
puts "corner $corner, mode [file rootname [file tail $sdc]], insertion delay in ns"
puts [format "%-14s %-9s %7s %8s %8s %8s %8s %7s" clock pins count min max mean skew buffers]
set figures {}
set untreed {}
foreach clock [lsort [dict keys $registers]] {
    lassign [summary [dict get $registers $clock]] count low high mean skew
    set depths {}
    foreach entry [dict get $registers $clock] {
        lappend depths [buffers_above [[lindex $entry 2] getNet]]
    }
    set depths [lsort -integer $depths]
    puts [format "%-14s %-9s %7d %8.3f %8.3f %8.3f %8.3f %3d-%-3d" $clock registers $count $low $high $mean $skew \
        [lindex $depths 0] [lindex $depths end]]
    lappend figures [format "%s:%.3f/%.3f/%.3f/%.3f" $clock $low $high $mean $skew]
    set bare 0
    foreach depth $depths {
        if {$depth == 0} {
            incr bare
        }
    }
    if {$bare} {
        lappend untreed "$clock: $bare of $count registers have no tree cell above them, so the tree is not built"
    }
}
foreach clock [lsort [dict keys $macros]] {
    lassign [summary [dict get $macros $clock]] count low high mean skew
    puts [format "%-14s %-9s %7d %8.3f %8.3f %8.3f %8.3f" $clock macros $count $low $high $mean $skew]
}
foreach text $untreed {
    fail $text
}

# A free group holds the registers of its clock under no root gate.
puts ""
puts "corner $corner, clock groups under the unit root gates, insertion delay and clock-pin slew in ns"
puts [format "%-14s %-14s %9s %6s %8s %8s %8s %8s %8s" clock group registers macros min max mean skew slew]
set keys [lsort -index 1 [lsearch -all -inline -not -index 1 [dict keys $groups] free]]
lappend keys {*}[lsearch -all -inline -index 1 [dict keys $groups] free]
foreach key [lsort -index 0 $keys] {
    lassign $key clock group
    set members [dict get $groups $key]
    set counts [dict create registers 0 macros 0]
    set slew 0.0
    foreach member $members {
        dict incr counts [lindex $member 0]
        set slew [expr {max($slew, [lindex $member 4])}]
    }
    lassign [summary [lmap member $members { lrange $member 1 end }]] count low high mean skew
    puts [format "%-14s %-14s %9d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $group \
        [dict get $counts registers] [dict get $counts macros] $low $high $mean $skew [expr {$slew * 1e9}]]
}
set empty [lmap root $root_gates {
    set group [lindex [split $root /] 2]
    if {[llength [lsearch -all -index 1 [dict keys $groups] $group]]} continue
    set group
}]
if {[llength $empty]} {
    puts "root gates without registers: [join $empty {, }]"
}
if {[llength $root_gates] == 0} {
    fail "no unit root gate u_core/u_clkrst/u_gate_*/u_gate in the design"
}

# Each pin's figures go to the report files, for a look at the tree.
if {[info exists ::env(CHECK_OUT)]} {
    file mkdir $::env(CHECK_OUT)
    set listing [open $::env(CHECK_OUT)/latency_$corner.txt w]
    foreach {kind table} [list register $registers macro $macros] {
        dict for {clock entries} $table {
            foreach entry $entries {
                puts $listing [format "%s %s %s %.4f" $kind $clock [lindex $entry 0] [expr {[lindex $entry 1] * 1e9}]]
            }
        }
    }
    foreach name $unclocked {
        puts $listing "unclocked - $name -"
    }
    close $listing

    set listing [open $::env(CHECK_OUT)/groups_$corner.txt w]
    dict for {key members} $groups {
        foreach member $members {
            puts $listing [format "%s %s %s %.4f %.4f" {*}$key [lindex $member 1] \
                [expr {[lindex $member 2] * 1e9}] [expr {[lindex $member 4] * 1e9}]]
        }
    }
    close $listing
}

# ----------------------------------------------------------------------------
# targets of specification section 8.4
# ----------------------------------------------------------------------------
# At the slow corner: skew within each core clock root-gate group at most
# 0.5 ns over its registers, the groups' means within 0.3 ns of each other,
# each free core clock register within 0.5 ns of the root-gate groups' mean,
# the core clock's mean insertion below 3.27 ns (release 1.0.1), and the
# divided clock's port registers within 0.5 ns of each other. Two free
# registers have targets of their own: the divider stands 0.8 ns short of
# the latest group (a port register in shift mode), and the forwarded
# clock's register is balanced on its own (section 8.4). Macro clock pins keep
# a lead over their group's registers for their input hold; the lead is
# reported and is no target. At the typical corner: every clock pin's slew
# at most 150 ps. At every corner: no clock buffer drives more than 8 loads.
set group_skew_limit   0.5
set mean_spread_limit  0.3
set free_limit         0.5
set insertion_limit    3.27
set port_spread_limit  0.5
set slew_limit         0.150
set fanout_limit       8
set divider_short      0.8
set divider_tolerance  0.25
set exceptions {u_core/u_clkrst/divider* u_core/u_out/sym_clk_q*}

proc entry_values {entries} {
    return [lmap entry $entries {expr {[lindex $entry 2] * 1e9}}]
}
proc values_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc is_exception {name} {
    foreach pattern $::exceptions {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Whether a register's output reaches an output port through at most four
# combinational cells (buffers, the scan output muxes), a pad counting as
# the port.
proc drives_port {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set pending [list [list [$q getNet] 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isPad]} {
                return 1
            }
            if {$depth >= 4 || [$load findITerm CLK] ne "NULL" || [[$load getMaster] isBlock]} {
                continue
            }
            foreach out [$load getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return 0
}

puts ""
set target_lines {}
if {$corner eq "slow" && [dict exists $registers clk]} {
    set group_means [dict create]
    set rooted {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key clock group
        if {$clock ne "clk" || $group eq "free"} {
            continue
        }
        set regs [lsearch -all -inline -index 0 [dict get $groups $key] registers]
        set macs [lsearch -all -inline -index 0 [dict get $groups $key] macros]
        if {![llength $regs]} {
            continue
        }
        set values [entry_values $regs]
        lappend rooted {*}$values
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [values_mean $values]
        dict set group_means $group $mean
        set verdict [expr {$high - $low <= $group_skew_limit ? "met" : "MISSED"}]
        set line [format "target clk %-13s register skew %.3f ns (limit %.2f) %s, mean %.3f ns" \
            $group [expr {$high - $low}] $group_skew_limit $verdict $mean]
        if {[llength $macs]} {
            set leads [lmap value [entry_values $macs] {expr {$mean - $value}}]
            append line [format ", %d macro clock pins lead the mean by %.3f to %.3f ns" [llength $macs] \
                [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        }
        puts $line
        if {$verdict ne "met"} {
            fail [format "clk group %s: register skew %.3f ns over %.2f ns" $group [expr {$high - $low}] $group_skew_limit]
        }
    }
    if {[dict size $group_means] >= 2} {
        set means [dict values $group_means]
        set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
        set verdict [expr {$spread <= $mean_spread_limit ? "met" : "MISSED"}]
        puts [format "target clk group means %.3f to %.3f ns, spread %.3f ns (limit %.2f) %s" \
            [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $spread $mean_spread_limit $verdict]
        if {$verdict ne "met"} {
            fail [format "clk group means spread over %.3f ns, limit %.2f ns" $spread $mean_spread_limit]
        }
    } else {
        fail "fewer than two clk root-gate groups with registers"
    }
    if {[llength $rooted]} {
        set rooted_mean [values_mean $rooted]
        set far {}
        set free_values {}
        foreach entry [dict get $groups {clk free}] {
            lassign $entry kind name latency
            if {$kind ne "registers"} {
                continue
            }
            set value [expr {$latency * 1e9}]
            set inst [[lindex $entry 3] getInst]
            if {[string match u_core/u_clkrst/divider* $name]} {
                set goal [expr {[tcl::mathfunc::max {*}[dict values $group_means]] - $divider_short}]
                set verdict [expr {abs($value - $goal) <= $divider_tolerance ? "met" : "MISSED"}]
                puts [format "target divider %s at %.3f ns, goal %.3f ns (latest group less %.1f) within %.2f %s" \
                    $name $value $goal $divider_short $divider_tolerance $verdict]
                if {$verdict ne "met"} {
                    fail [format "divider at %.3f ns, goal %.3f ns" $value $goal]
                }
                continue
            }
            if {[is_exception $name]} {
                puts [format "target %s at %.3f ns balanced on its own (section 8.4), reported only" $name $value]
                continue
            }
            lappend free_values $value
            if {abs($value - $rooted_mean) > $free_limit} {
                lappend far [format "%s %.3f" $name $value]
            }
        }
        if {[llength $free_values]} {
            set verdict [expr {[llength $far] ? "MISSED" : "met"}]
            puts [format "target clk free registers %d at %.3f to %.3f ns, root-gate groups' mean %.3f ns, %d beyond %.2f ns %s" \
                [llength $free_values] [tcl::mathfunc::min {*}$free_values] [tcl::mathfunc::max {*}$free_values] \
                $rooted_mean [llength $far] $free_limit $verdict]
            if {[llength $far]} {
                fail "[llength $far] free clk registers beyond $free_limit ns of the groups' mean, first [lindex $far 0]"
            }
        }
    }
    set all [lmap entry [dict get $registers clk] {expr {[lindex $entry 1] * 1e9}}]
    set insertion [values_mean $all]
    set verdict [expr {$insertion < $insertion_limit ? "met" : "MISSED"}]
    puts [format "target clk mean insertion %.3f ns over %d registers (below %.2f) %s" \
        $insertion [llength $all] $insertion_limit $verdict]
    if {$verdict ne "met"} {
        fail [format "clk mean insertion %.3f ns, target below %.2f ns" $insertion $insertion_limit]
    }
    if {[dict exists $registers sym_clk_div]} {
        set ports {}
        foreach entry [dict get $registers sym_clk_div] {
            if {[drives_port [[lindex $entry 2] getInst]]} {
                lappend ports [expr {[lindex $entry 1] * 1e9}]
            }
        }
        if {[llength $ports]} {
            set spread [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]
            set verdict [expr {$spread <= $port_spread_limit ? "met" : "MISSED"}]
            puts [format "target sym_clk_div port registers %d at %.3f to %.3f ns, spread %.3f ns (limit %.2f) %s" \
                [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $spread \
                $port_spread_limit $verdict]
            if {$verdict ne "met"} {
                fail [format "sym_clk_div port registers spread over %.3f ns" $spread]
            }
        } else {
            fail "no sym_clk_div register drives an output port"
        }
    } else {
        fail "no sym_clk_div registers"
    }
}

# Clock-pin slew at the typical corner.
if {$corner eq "typ"} {
    set worst 0.0
    set worst_name ""
    set over 0
    foreach table [list $registers $macros] {
        dict for {clock entries} $table {
            foreach entry $entries {
                set slew [expr {[lindex $entry 3] * 1e9}]
                if {$slew > $worst} {
                    set worst $slew
                    set worst_name [lindex $entry 0]
                }
                if {$slew > $slew_limit} {
                    incr over
                }
            }
        }
    }
    set verdict [expr {$over ? "MISSED" : "met"}]
    puts [format "target clock-pin slew worst %.3f ns at %s, %d pins over %.3f ns %s" $worst $worst_name $over $slew_limit $verdict]
    if {$over} {
        fail [format "%d clock pins over %.0f ps of slew, worst %.0f ps at %s" $over [expr {$slew_limit * 1e3}] \
            [expr {$worst * 1e3}] $worst_name]
    }
}

# Loads of every clock buffer, inverter and delay cell.
set crowded {}
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match -nocase {sg13g2_[bdi][ulin]*} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        set most [expr {max($most, $loads)}]
        if {$loads > $fanout_limit} {
            lappend crowded "[$inst getName] $loads"
        }
    }
}
puts [format "target clock buffer loads at most %d: largest %d, %d over %s" $fanout_limit $most [llength $crowded] \
    [expr {[llength $crowded] ? "MISSED" : "met"}]]
if {[llength $crowded]} {
    fail "[llength $crowded] clock buffers drive more than $fanout_limit loads, first [lindex $crowded 0]"
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
set text "$corner [join $figures { }] (clock:min/max/mean/skew ns)"
if {[llength $failures]} {
    puts "CHECK clock_tree FAIL $text misses=[llength $failures]"
    exit 1
}
puts "CHECK clock_tree PASS $text"
