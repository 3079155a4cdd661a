# ============================================================================
# clock_split.tcl  Clock buffers cloned to meet fanout and span
# ============================================================================

# The tree builder leaves some buffers with 16 loads, against the kit's
# fanout limit of 8, and some leaf nets spread over several hundred microns,
# whose slew then passes 150 ps. Such a buffer is cloned, each copy driven
# from the same net and placed at the centre of its share of the loads, so
# that the loads keep the latency of their tree level. Span counts on leaf
# nets alone, since the upper levels of the tree span the die by design.
proc split_loads {loads parts} {
    if {$parts <= 1 || [llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $first_parts / $parts}]
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [split_loads [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set ::clock_split_count 0

# A dummy load has no output pin on a net.
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc split_clock_buffers {max_fanout max_span_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set split 0
    set clones 0
    set moved 0
    set gone [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $gone $inst]} {
            continue
        }
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set input  [$inst findITerm A]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$output getNet]
        # The tree builder's dummy loads, buffers and inverters whose output
        # drives no net, stay on the first copy and count for neither span
        # nor level, though they count for fanout as sign-off counts them.
        # Taken for tree buffers, the inverters once marked leaf nets as
        # upper levels, which then kept their span (r014: 387 ps of clock
        # slew on BIST collar registers 460 um from their leaf buffer).
        set loads {}
        set dummies {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "A" && [is_dummy_load [$iterm getInst]]} {
                lappend dummies [$iterm getInst]
                continue
            }
            # A tree buffer below makes this net an upper level; a clock
            # inverter or gate below is a sink of the leaf like a register
            # (r015: the symbol clock's inverter kept a 900 um leaf whole).
            if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
            # A macro's clock pin lies on its edge. At the macro's centre,
            # a copy for the tap1 macro was legalised on the far side of
            # the macro and its wire routed round it (r020: 175 ps of slew
            # at A_CLK at typical).
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {$found} {
                    set x $pin_x
                    set y $pin_y
                }
            }
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < 1} {
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set parts [expr {([llength $loads] + [llength $dummies] + $max_fanout - 1) / $max_fanout}]
        if {$leaf && $span > $max_span_um} {
            set parts [expr {max($parts, min([llength $loads], int(ceil($span / $max_span_um))))}]
        }
        # A leaf buffer that the builder left far from its sinks moves to
        # their centre, so that its strong output drives the longer wire.
        if {$parts < 2} {
            set x [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
            set y [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
            set box [$inst getBBox]
            set distance [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $dbu}]
            if {$leaf && $distance > $max_span_um / 2} {
                $inst setLocation $x $y
                incr moved
            }
            continue
        }
        set groups [split_loads $loads $parts]
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathfunc::double [expr [join [lmap load $group {lindex $load 1}] +]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [expr [join [lmap load $group {lindex $load 2}] +]]] / [llength $group])}]
            if {$index == 0} {
                $inst setLocation $x $y
                # Dummy loads beyond the fanout limit of the first copy go.
                set excess [expr {[llength $group] + [llength $dummies] - $max_fanout}]
                foreach dummy [lrange $dummies 0 [expr {$excess - 1}]] {
                    dict set gone $dummy 1
                    odb::dbInst_destroy $dummy
                }
            } else {
                while {[$block findInst clock_split_$::clock_split_count] ne "NULL"
                       || [$block findNet clock_split_net_$::clock_split_count] ne "NULL"} {
                    incr ::clock_split_count
                }
                set clone [odb::dbInst_create $block $master clock_split_$::clock_split_count]
                set clone_net [odb::dbNet_create $block clock_split_net_$::clock_split_count]
                $clone_net setSigType CLOCK
                [$clone findITerm A] connect [$input getNet]
                [$clone findITerm X] connect $clone_net
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $clone_net
                }
                $clone setLocation $x $y
                $clone setPlacementStatus PLACED
                incr clones
            }
            incr index
        }
        incr split
    }
    puts "Clock: $split buffers split into $clones more copies (fanout $max_fanout, span $max_span_um um), $moved leaf buffers moved to their sinks"
    return $clones
}
