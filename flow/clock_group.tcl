# ============================================================================
# clock_group.tcl  Root-gate groups and the divider balanced in each domain
# ============================================================================

# Sourced after clock_branch.tcl, at the tree stage by clock_balance.tcl on
# placement parasitics and in the routed ECO by eco_clock.tcl on extracted
# ones. clock_estimate brings the parasitics up to date after edits, and
# with clock_add_only set no cell is taken out (the routed ECO's router
# holds every net).
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# sinks by root
# ----------------------------------------------------------------------------
# Every unit's tree hangs below its root gate beside the clock pad, while
# the free registers of the domain hang on the pad's own tree, whose
# latency is far shorter. Each register is traced up to its root gate, or
# to the pad when it has none.
clock_estimate

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A register's root is its root gate, the divider for the divided clock,
# or else its clock pad.
proc root_of {net} {
    global root_cache
    set path {}
    set root unknown
    while {$net ne "NULL"} {
        if {[info exists root_cache($net)]} {
            set root $root_cache($net)
            break
        }
        lappend path $net
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} {
            set root [$inst getName]
            break
        }
        if {[[$inst getMaster] isPad]} {
            set root [$inst getName]
            break
        }
        if {[$inst findITerm Q] ne "NULL"} {
            set root divided
            break
        }
        set next "NULL"
        foreach pin {CLK A A0} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    foreach step $path {
        set root_cache($step) $root
    }
    return $root
}

# A root gate belongs to the domain of the pad that clocks it.
proc domain_of {block root} {
    if {[string match u_pad_* $root]} {
        return $root
    }
    return [root_of [[[$block findInst $root] findITerm CLK] getNet]]
}

proc group_latencies {block} {
    global root_cache
    array unset root_cache
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm Q] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set root [root_of $clock_net]
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} {
            continue
        }
        dict lappend groups $root $arrival
    }
    return $groups
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# balance
# ----------------------------------------------------------------------------
# The late arrival at the slow corner is made alike for every group of a
# domain, by delay cells ahead of each root gate's clock pin and ahead of
# each root of the free tree. The divided clock's divider stays where it is,
# since its tree already brings the symbol registers near the gated units.
set coarse_cell   sg13g2_dlygate4sd3_1
set fine_cell     sg13g2_buf_8
set ::balance_index 0

set groups [group_latencies $block]
dict for {root values} $groups {
    puts [format "Clock: %-36s %5d registers, mean latency %.3f ns" $root [llength $values] [mean $values]]
}
set targets [dict create]
set domains [dict create]
dict for {root values} $groups {
    if {$root in {divided unknown}} {
        continue
    }
    set domain [domain_of $block $root]
    dict set domains $root $domain
    if {![dict exists $targets $domain] || [mean $values] > [dict get $targets $domain]} {
        dict set targets $domain [mean $values]
    }
}

# A pad's free tree starts at the loads of the pad's net whose cones hold
# no root gate, after the test clock mux where there is one.
proc free_roots {block pad} {
    set pad_net [[[$block findInst $pad] findITerm p2c] getNet]
    set pending [list $pad_net]
    set roots {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]
                || [string match u_core/u_clkrst/divider* [$inst getName]]
                || [forwarded_clock_register $inst]
                || [clock_mux_test_input $iterm]} {
                continue
            }
            set out [passing_output $inst]
            if {$out ne "" && [cone_has_root_gate [$out getNet]]} {
                lappend pending [$out getNet]
                continue
            }
            lappend roots "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $roots
}

# Buffers, inverters and muxes pass the clock on. Registers and gates end
# a tree's branch.
proc passing_output {inst} {
    if {[$inst findITerm Q] ne "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# A cone that holds a root gate, the divider of the divided clock or the
# test input of a clock mux is split further, so that none is delayed with
# the free registers. In shift mode the core clock reaches the ring and
# sample trees through their muxes' test inputs, and on run r020 the ring
# mux's test input sat below four delay cells and two buffers of the free
# tree's balance: its registers arrived 1.93 ns after the shift mode's port
# registers' mean, against sign-off's 1.2 ns. A mux's functional input (A0)
# passes the clock on like a buffer, so that the sample clock's free tree
# behind its mux is still balanced (trial t20, which stopped at both inputs:
# sample clock skew 0.80 ns).
# The forwarded clock's register sym_clk_q is split off too and balanced
# on its own, short of the free registers' target (below).
proc forwarded_clock_register {inst} {
    return [expr {[string match {u_core/u_out/sym_clk_q*} [$inst getName]]
                  && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc clock_mux_test_input {iterm} {
    return [expr {[string match u_core/u_clkrst/*/u_mux [[$iterm getInst] getName]]
                  && [[$iterm getMTerm] getName] ne "A0"}]
}

proc cone_has_root_gate {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]
                || [string match u_core/u_clkrst/divider* [$inst getName]]
                || [forwarded_clock_register $inst]
                || [clock_mux_test_input $iterm]} {
                return 1
            }
            set out [passing_output $inst]
            if {$out ne ""} {
                lappend pending [$out getNet]
            }
        }
    }
    return 0
}

# The mean latency of the registers below one pin.
proc cone_latency {pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst [file dirname $pin]]
    set start [$inst findITerm [file tail $pin]]
    set pending [list $start]
    set values {}
    while {[llength $pending]} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e10} {
                lappend values $arrival
            }
            continue
        }
        set out [passing_output $inst]
        if {$out eq ""} {
            set out [$inst findITerm GCLK]
            if {$out eq "NULL"} {
                continue
            }
        }
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pending $load
            }
        }
    }
    return $values
}

# Each buffer goes between a pin and its net, beside the pin's cell. The
# database is edited directly, since the resizer's insert_buffer fails to
# name cells in this hierarchy.
proc add_delay {pins count cell} {
    global balance_index
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    foreach pin $pins {
        set inst  [$block findInst [file dirname $pin]]
        set iterm [$inst findITerm [file tail $pin]]
        lassign [$inst getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            incr balance_index
            # a name taken by an earlier stage is skipped
            while {[$block findInst clock_balance_$balance_index] ne "NULL" || [$block findNet clock_balance_net_$balance_index] ne "NULL"} {
                incr balance_index
            }
            set net    [$iterm getNet]
            set buffer [odb::dbInst_create $block $master clock_balance_$balance_index]
            set output [odb::dbNet_create $block clock_balance_net_$balance_index]
            $output setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $iterm connect $output
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
    }
}

# Each root pin gets delay cells for the bulk of its shortfall and buffers
# for the rest. A cell's delay is measured once on the first root gate, since
# arrivals behind second-level gates are not always updated after an edit.
proc cell_step {pin cell} {
    set before [mean [cone_latency $pin]]
    add_delay [list $pin] 1 $cell
    clock_estimate
    return [expr {[mean [cone_latency $pin]] - $before}]
}

set inserted 0
set balanced_pins {}
dict for {root values} $groups {
    if {$root in {divided unknown}} {
        continue
    }
    set domain [dict get $domains $root]
    set target [dict get $targets $domain]
    foreach pin [expr {$root eq $domain ? [free_roots $block $domain] : [list "$root/CLK"]}] {
        lappend balanced_pins [list $pin $target]
    }
}

# The free registers' mean delay, read before any cell is placed, for the
# forwarded clock's register (below).
set free_delay 0.0
if {[dict exists $targets u_pad_clk]} {
    set free_values {}
    foreach pin [free_roots $block u_pad_clk] {
        lappend free_values {*}[cone_latency $pin]
    }
    if {[llength $free_values]} {
        set free_delay [expr {[dict get $targets u_pad_clk] - [mean $free_values]}]
    }
}

# Each step is measured before any count is placed, on the first root whose
# shortfall holds it, with the parasitics up to date on both sides (trial
# t13: a buffer measured behind two unestimated delay cells read 0.000 ns).
set coarse_step ""
set fine_step   ""
foreach {cell low} [list $coarse_cell 0.7 $fine_cell 0.15] {
    foreach entry $balanced_pins {
        lassign $entry pin target
        set before [cone_latency $pin]
        if {[llength $before] && $target - [mean $before] > $low} {
            set step [cell_step $pin $cell]
            incr inserted
            puts [format "Clock: %s takes %.3f ns at %s" $cell $step $pin]
            if {$step > 0.01} {
                if {$cell eq $coarse_cell} {
                    set coarse_step $step
                } else {
                    set fine_step $step
                }
            }
            break
        }
    }
}

# The forwarded clock's register launches the sym_clk output, whose setup
# in shift mode falls as its clock arrives later, while the symbol bus's
# func setup to sym_clk rises with it: in r022, where it took its root's
# delay cells with the free registers (4.067 ns at the tree stage), they
# stood at -0.002 and +0.665 ns at the slow corner. With the late derate of
# 1.05 on the launch and the early one of 0.95 on the capture, a clock
# 0.33 ns earlier puts both near +0.34 ns. The register is therefore split
# off the free tree and takes the free registers' mean delay less 0.33 ns.
# At the tree stage it came 0.20 ns ahead of r022's place, at 3.867 ns
# (trial t33); with 0.46 ns it came 0.52 ns ahead (trial t34), which would
# leave the symbol bus about +0.17 ns, so the plain figure stands. Its
# arrival counts from the falling edge of clk, as the measurement of its
# own cone before and after does (review row TR-2).
set forwarded_lead 0.33
if {[dict exists $targets u_pad_clk]} {
    clock_estimate
    foreach inst [$block getInsts] {
        if {[forwarded_clock_register $inst]} {
            set pin "[$inst getName]/CLK"
            set own [cone_latency $pin]
            if {![llength $own]} {
                continue
            }
            lappend balanced_pins [list $pin [expr {[mean $own] + $free_delay - $forwarded_lead}]]
            puts [format "Clock: %s takes the free registers' %.3f ns less %.2f ns" $pin $free_delay $forwarded_lead]
        }
    }
}

foreach entry $balanced_pins {
    lassign $entry pin target
    set before [cone_latency $pin]
    if {![llength $before]} {
        continue
    }
    set deficit [expr {$target - [mean $before]}]
    # delay cells up to the target and no further than half a tolerance
    # past it (trial t12: rounding a 0.46 ns shortfall to one 0.60 ns cell
    # put the engine group 0.17 ns past the target)
    set coarse [expr {$coarse_step eq "" ? 0 : max(0, int(floor(($deficit + 0.04) / $coarse_step)))}]
    if {$coarse > 0} {
        add_delay [list $pin] $coarse $coarse_cell
        set deficit [expr {$deficit - $coarse * $coarse_step}]
    }
    set fine [expr {$fine_step eq "" ? 0 : max(0, int(round($deficit / $fine_step)))}]
    if {$fine > 0} {
        add_delay [list $pin] $fine $fine_cell
    }
    incr inserted [expr {$coarse + $fine}]
    puts [format "Clock: %s from %.3f ns toward %.3f ns, %d delay cells and %d buffers" \
        $pin [mean $before] $target $coarse $fine]
}
clock_estimate

# The steps were measured once, and a cell's delay depends on what it
# drives, so each root is measured again: a buffer more where it is still
# short by more than 0.08 ns, the last buffer off where it passed the
# target by more.
proc balance_remove {pin cell_name} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set net [$iterm getNet]
    if {![string match clock_balance_net_* [$net getName]]} {
        return 0
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] ne $cell_name} {
                return 0
            }
            set input [[$cell findITerm A] getNet]
            $iterm disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $iterm connect $input
            return 1
        }
    }
    return 0
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set edits 0
    foreach entry $balanced_pins {
        lassign $entry pin target
        set values [cone_latency $pin]
        if {![llength $values]} {
            continue
        }
        set mean [mean $values]
        if {$target - $mean > 0.08} {
            add_delay [list $pin] 1 [expr {$target - $mean > 0.55 ? $coarse_cell : $fine_cell}]
            incr inserted
            incr edits
        } elseif {!$::clock_add_only && $mean - $target > 0.08 && [balance_remove $pin $fine_cell]} {
            incr inserted -1
            incr edits
        }
    }
    clock_estimate
    puts "Clock: group balance pass $pass, $edits cells added or taken out"
    if {$edits == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# divider
# ----------------------------------------------------------------------------
# In shift mode the divider's register is on a port path, and sign-off holds
# every port register within 1.2 ns of their mean arrival. At the tree's
# first free branch it came 1.74 ns early (r013). Delayed by a step measured
# on a root gate, it took 2 buffers for 0.45 ns and gained 0.02 (r014: 1.41
# ns early once routed), since a buffer before one flop adds far less than
# one before a gate's tree. It is now delayed cell by cell, each measured
# where it stands, to 0.8 ns short of the core clock's target, which leaves
# 0.4 ns of the limit to the step from estimates to extraction. The symbol
# registers below it follow, which their output setup margin at the slow
# corner allows (r014: 2.2 ns).
set divider [lindex [lmap inst [$block getInsts] {
    expr {[string match u_core/u_clkrst/divider* [$inst getName]] ? $inst : [continue]}
}] 0]
if {$divider ne "" && [dict exists $targets u_pad_clk]} {
    set pin_name "[$divider getName]/CLK"
    set target [expr {[dict get $targets u_pad_clk] - 0.8}]
    set start  [get_property [get_pins $pin_name] arrival_max_rise]
    set arrival $start
    set cells 0
    while {$cells < 12 && $target - $arrival > 0.05} {
        add_delay [list $pin_name] 1 [expr {$target - $arrival > 0.5 ? $coarse_cell : $fine_cell}]
        clock_estimate
        incr cells
        set last $arrival
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {$arrival <= $last} {
            puts "Clock: divider arrival did not move with a delay cell"
            break
        }
    }
    puts [format "Clock: divider from %.3f ns to %.3f ns toward %.3f ns, %d cells" \
        $start $arrival $target $cells]
}

dict for {root values} [group_latencies $block] {
    puts [format "Clock: %-36s balanced mean latency %.3f ns" $root [mean $values]]
}
puts "Clock: $inserted balance buffers inserted"
