# ============================================================================
# clock_branch.tcl  Branches below each root gate balanced to the latest
# ============================================================================

# Below a root gate the tree builder makes one tree for the registers that
# the gate clocks directly and one for its second-level gates and macros,
# each second-level gate then starting a tree of its own. The direct
# registers arrived 0.4 to 0.7 ns ahead of the gated ones (trial on r019's
# placement). Each branch is delayed at its top to the latest branch mean of
# its root gate: a second-level gate at its clock pin, a subtree that holds
# no gate at its top buffer's input, and a register or macro hung on a
# gated net at its own pin.
set block [ord::get_db_block]

proc branch_is_gate {inst} {
    return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

# A test clock mux ends a branch like a gate: behind it lie the sample, ring
# or divided clock's own trees (trial t9: the symbol registers behind the
# divided clock's mux made the free registers' latest branch 5.5 ns).
proc branch_is_mux {inst} {
    return [string match sg13g2_mux2* [[$inst getMaster] getName]]
}

proc branch_output {inst} {
    if {[$inst findITerm Q] ne "NULL" || [branch_is_gate $inst] || [branch_is_mux $inst] || [[$inst getMaster] isBlock]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Whether any load below a net is a clock gate.
proc branch_has_gate {net} {
    global branch_gate_cache
    set key [$net getName]
    if {[info exists branch_gate_cache($key)]} {
        return $branch_gate_cache($key)
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[branch_is_gate $inst] || [branch_is_mux $inst]} {
            set found 1
            break
        }
        set out [branch_output $inst]
        if {$out ne "" && [branch_has_gate [$out getNet]]} {
            set found 1
            break
        }
    }
    set branch_gate_cache($key) $found
    return $found
}

# Branch tops below a net whose cone holds gates.
proc branch_tops {net} {
    set tops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set out [branch_output $inst]
        if {$out ne "" && [branch_has_gate [$out getNet]]} {
            set tops [concat $tops [branch_tops [$out getNet]]]
        } else {
            lappend tops $iterm
        }
    }
    return $tops
}

# Below a mux whose tree holds no gate, the leaves are the branches: the
# input of each buffer that drives sinks alone, and each sink on an upper
# net.
proc branch_leaf_tops {net} {
    set tops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set out [branch_output [$iterm getInst]]
        if {$out eq ""} {
            lappend tops $iterm
            continue
        }
        set leaf 1
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && [branch_output [$load getInst]] ne ""} {
                set leaf 0
            }
        }
        if {$leaf} {
            lappend tops $iterm
        } else {
            set tops [concat $tops [branch_leaf_tops [$out getNet]]]
        }
    }
    return $tops
}

# Arrivals at every clock pin of a register or macro below a pin.
proc branch_arrivals {iterm} {
    set pending [list $iterm]
    set values {}
    while {[llength $pending]} {
        set iterm [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock]} {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne ""} {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival ne "" && $arrival < 1e10} {
                    lappend values $arrival
                }
            }
            continue
        }
        set out [branch_output $inst]
        if {$out eq ""} {
            set out [$inst findITerm GCLK]
        }
        if {$out eq "NULL" || $out eq "" || [$out getNet] eq "NULL"} {
            continue
        }
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pending $load
            }
        }
    }
    return $values
}

proc branch_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One cell between a pin and its net, beside the pin's cell.
proc branch_delay {iterm cell} {
    global branch_index
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst   [$iterm getInst]
    lassign [$inst getLocation] x y
    incr branch_index
    # a name taken by an earlier stage is skipped
    while {[$block findInst clock_branch_$branch_index] ne "NULL" || [$block findNet clock_branch_net_$branch_index] ne "NULL"} {
        incr branch_index
    }
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clock_branch_$branch_index]
    set output [odb::dbNet_create $block clock_branch_net_$branch_index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The cell directly above a branch top, where an earlier pass put one.
proc branch_cell_above {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clock_branch_net_* [$net getName]]} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    return ""
}

# The cell directly above a top is taken out again, its input net joined to
# the top.
proc branch_remove {iterm} {
    set cell [branch_cell_above $iterm]
    if {$cell eq ""} {
        return 0
    }
    set input [[$cell findITerm A] getNet]
    set net   [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    $iterm connect $input
    return 1
}

# ----------------------------------------------------------------------------
# balance
# ----------------------------------------------------------------------------
# Each branch is raised toward the latest branch mean of its root by delay
# cells for the bulk and small buffers for the rest, to within 0.08 ns
# either side. The steps are measured once, on the first branch that takes
# each cell, and every root is then balanced in passes with one parasitic
# estimate a pass: the first pass places the counts that the steps give, the
# later ones add a buffer where a branch is still short, or take the last
# cell off where it overshoots. Re-estimating after every cell took 30
# minutes a tree (trial t11).
set ::branch_index 0
set branch_tolerance 0.08
set branch_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_2}
set branch_step [dict create]

# Macros keep their lead, since their inputs need about 1 ns of hold, and
# the forwarded clock's register is left to the group balance, which gives
# it a target of its own for its shift-mode output setup (clock_group.tcl).
proc branch_skip {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    return [expr {[string match u_core/u_clkrst/u_gate_*/u_gate $name] || [string match u_core/u_clkrst/divider* $name]
                  || [string match u_core/u_clkrst/*/u_mux $name] || [[$inst getMaster] isBlock]
                  || [string match u_core/u_out/sym_clk_q* $name]}]
}

set roots {}
foreach inst [$block getInsts] {
    if {[string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} {
        lappend roots $inst
    }
}
set clock_pad [$block findInst u_pad_clk]
if {$clock_pad ne "NULL"} {
    lappend roots $clock_pad
}
# The divided clock's mux starts the symbol registers' tree, whose 20 port
# registers must arrive within 0.5 ns of each other by the tree alone
# (trial t12: 0.55 ns, two registers on a branch of their own).
foreach name {u_core/u_clkrst/u_ring_clk_mux/u_mux u_core/u_clkrst/u_smp_clk_mux/u_mux
              u_core/u_clkrst/u_sym_clk_mux/u_mux} {
    set mux [$block findInst $name]
    if {$mux ne "NULL"} {
        lappend roots $mux
    }
}

# The branch tops of each root, found once: a cell added above a top does
# not change which pin the top is.
set root_tops [dict create]
foreach gate $roots {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL"} {
        set output [expr {[$gate findITerm p2c] ne "NULL" ? [$gate findITerm p2c] : [$gate findITerm X]}]
    }
    set net [$output getNet]
    set driver_net $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match root_drive_* [[$iterm getInst] getName]]} {
            set driver_net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {[branch_is_mux $gate] && ![branch_has_gate $driver_net]} {
        set tops [branch_leaf_tops $driver_net]
    } else {
        set tops [branch_tops $driver_net]
    }
    set tops [lmap top $tops {expr {[branch_skip $top] ? [continue] : $top}}]
    if {[llength $tops] >= 2} {
        dict set root_tops $gate $tops
    }
}

clock_estimate

# Branch means of one root, and its target: the latest mean among the
# branches that carry no added cell, so that an overshoot does not raise it.
proc branch_means {tops} {
    set means {}
    foreach top $tops {
        set values [branch_arrivals $top]
        if {[llength $values]} {
            lappend means [list $top [branch_mean $values] [llength $values]]
        }
    }
    return $means
}

proc branch_target {means} {
    set free {}
    set all {}
    # with no cell to take out, every branch is raised to the latest
    if {$::clock_add_only} {
        return [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
    }
    foreach entry $means {
        lassign $entry top mean
        lappend all $mean
        if {[branch_cell_above $top] eq ""} {
            lappend free $mean
        }
    }
    return [tcl::mathfunc::max {*}[expr {[llength $free] ? $free : $all}]]
}

# A step measured where it is first needed: one cell added at that top and
# the parasitics estimated again.
proc branch_measure {top cell mean} {
    branch_delay $top $cell
    clock_estimate
    set step [expr {[branch_mean [branch_arrivals $top]] - $mean}]
    puts [format "Clock: %s takes %.3f ns at %s" $cell $step "[[$top getInst] getName]/[[$top getMTerm] getName]"]
    return $step
}

# The steps, each measured on the first branch whose shortfall holds it.
foreach {cell low} {sg13g2_dlygate4sd3_1 0.60 sg13g2_buf_2 0.15} {
    dict for {gate tops} $root_tops {
        set means  [branch_means $tops]
        set target [branch_target $means]
        foreach entry $means {
            lassign $entry top mean
            if {$target - $mean > $low && [branch_cell_above $top] eq ""} {
                dict set branch_step $cell [branch_measure $top $cell $mean]
                break
            }
        }
        if {[dict exists $branch_step $cell]} {
            break
        }
    }
}
set added [dict size $branch_step]
set removed 0

# first pass: counts from the steps
dict for {gate tops} $root_tops {
    set means  [branch_means $tops]
    set target [branch_target $means]
    set sorted [lsort -real -decreasing -index 1 $means]
    set latest [lmap entry [lrange $sorted 0 2] {
        format "%s %.3f (%d)" "[[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]" [lindex $entry 1] [lindex $entry 2]
    }]
    puts [format "Clock: %-36s median branch %.3f ns, latest %s" [$gate getName] \
        [lindex [lindex $sorted [expr {[llength $sorted] / 2}]] 1] [join $latest {, }]]
    set cells 0
    foreach entry $means {
        lassign $entry top mean
        set deficit [expr {$target - $mean}]
        foreach cell $branch_cells {
            if {$deficit <= $branch_tolerance || ![dict exists $branch_step $cell]} {
                continue
            }
            set step [dict get $branch_step $cell]
            if {$step <= 0.01} {
                continue
            }
            # delay cells for the bulk, up to the target less half the
            # tolerance; buffers where a step lands nearer the target than
            # the branch stands
            if {$cell eq "sg13g2_dlygate4sd3_1"} {
                set count [expr {int(floor(($deficit + 0.5 * $branch_tolerance) / $step))}]
            } else {
                set count [expr {int(floor($deficit / $step + 0.5))}]
            }
            set count [expr {min($count, 6)}]
            for {set i 0} {$i < $count} {incr i} {
                branch_delay $top $cell
                incr cells
            }
            set deficit [expr {$deficit - $count * $step}]
        }
    }
    incr added $cells
    puts [format "Clock: %-36s %3d branches, latest %.3f ns, %d delay cells" [$gate getName] [llength $means] $target $cells]
}
clock_estimate

# later passes: a buffer more or one cell less where a branch is still off
for {set pass 2} {$pass <= 4} {incr pass} {
    set edits 0
    dict for {gate tops} $root_tops {
        set means  [branch_means $tops]
        set target [branch_target $means]
        foreach entry $means {
            lassign $entry top mean
            if {$target - $mean > $branch_tolerance} {
                branch_delay $top [expr {$target - $mean > 0.55 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
                incr added
                incr edits
            } elseif {!$::clock_add_only && $mean - $target > $branch_tolerance && [branch_remove $top]} {
                incr removed
                incr edits
            }
        }
    }
    clock_estimate
    puts "Clock: branch balance pass $pass, $edits cells added or taken out"
    if {$edits == 0} {
        break
    }
}

# Branch spread of each root as left.
dict for {gate tops} $root_tops {
    set values [lmap entry [branch_means $tops] {lindex $entry 1}]
    puts [format "Clock: %-36s branch means %.3f to %.3f ns" [$gate getName] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "Clock: [expr {$added - $removed}] branch delay cells inserted ($added added, $removed taken out)"
