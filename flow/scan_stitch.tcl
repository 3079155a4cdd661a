# ============================================================================
# scan_stitch.tcl  Scan chains ordered by placement and clock gate
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 4

# ----------------------------------------------------------------------------
# trial placement
# ----------------------------------------------------------------------------
# The pads place every pin, so the flow skips its placement without IOs and
# the cells are still unplaced here. A placement with the flow's own global
# placement settings gives the flops the places that order the chains, and
# the cells go back to unplaced afterwards. The flow's global placement then
# moves the flops again, so the links come out longer than planned here.
# Cells that are placed already keep their places.
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend unplaced [list $inst {*}[$inst getLocation]]
    }
}
if {[llength $unplaced] > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -routability_driven -force_center_initial_place \
        -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)
}

# ----------------------------------------------------------------------------
# scan flops
# ----------------------------------------------------------------------------
set scan_masters {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"
        && [[$inst getMaster] getName] ne $::env(SYNTH_CLOCK_GATE)} {
        lappend scan_masters [[$inst getMaster] getName]
    }
}
set scan_masters [lsort -unique $scan_masters]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# A flop's domain is the clock pad that its clock pin traces back to,
# through buffers, inverters, clock gates, dividers and the functional input
# of each test clock mux.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return unknown
        }
        set master [$driver getMaster]
        if {[$master isPad]} {
            return [[lindex [[[$driver findITerm pad] getNet] getBTerms] 0] getName]
        }
        foreach input {CLK A0 A} {
            set next [$driver findITerm $input]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return unknown
        }
        set net [$next getNet]
    }
    return unknown
}

# A flop's group is the first cell on its clock path that is not a buffer or
# an inverter: its clock gate, or for an ungated flop the test clock mux or
# the pad. A buffer or an inverter is a core cell of one input and one
# output.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return "[$net getName] undriven"
        }
        set inputs  {}
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                incr outputs
            }
        }
        if {[[$driver getMaster] isPad] || [llength $inputs] != 1 || $outputs != 1} {
            return [$driver getName]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "[$inst getName] unresolved"
}

set groups [dict create]
set group_of [dict create]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain ni {ring_clk smp_clk clk}} {
        utl::warn FLW 944 "scan flop [$inst getName] has clock source $domain, stitched with clk"
        set domain clk
    }
    set group [clock_group $inst]
    dict lappend groups [list $domain $group] [list $inst {*}[centre $inst]]
    dict set group_of $inst $group
    incr count
}
if {$count < $chains} {
    utl::error FLW 940 "only $count scan flops for $chains chains"
}

# A flop whose Q feeds one flop's D and nothing else may be a synchroniser's
# first stage, and none of these ends a chain: the scan-out mux on its Q
# would break the synchroniser.
proc only_feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# order
# ----------------------------------------------------------------------------
# Each chain starts with sample flops, since its input is a sample-bus pad,
# and chain 0 takes the ring flops next. The core clock's flops follow, each
# chain taking the next part of one path through them. The few scan links
# between domains then run from sample to ring or core and from ring to core,
# pairs that the functional constraints already bound.
#
# A path through a domain takes one clock group's flops after another, so
# that most scan links join two flops under one gate. Their clocks then
# share the gate's subtree, and the shift mode's hold checks see less skew.
proc nearest {flops x y} {
    set best  -1
    set reach inf
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $reach} {
            set best  $index
            set reach $distance
        }
        incr index
    }
    return [list $best $reach]
}

# A path is a list of pieces, each its flops in order with the places of
# the first and the last. Reversing a run of pieces reverses each of them.
# A path is shortened by reversing any run that makes it shorter, until
# none does (2-opt), and its first piece stays first.
proc shorten {path} {
    set count [llength $path]
    set shorter 1
    while {$shorter} {
        set shorter 0
        for {set i 1} {$i < $count} {incr i} {
            lassign [lindex $path [expr {$i - 1}]] flops - - ax ay
            lassign [lindex $path $i] flops bx by
            for {set j $i} {$j < $count} {incr j} {
                lassign [lindex $path $j] flops - - cx cy
                set before [expr {abs($bx - $ax) + abs($by - $ay)}]
                set after  [expr {abs($cx - $ax) + abs($cy - $ay)}]
                if {$j < $count - 1} {
                    lassign [lindex $path [expr {$j + 1}]] flops dx dy
                    set before [expr {$before + abs($dx - $cx) + abs($dy - $cy)}]
                    set after  [expr {$after + abs($dx - $bx) + abs($dy - $by)}]
                }
                if {$after < $before} {
                    set run {}
                    foreach piece [lreverse [lrange $path $i $j]] {
                        lassign $piece flops x0 y0 x1 y1
                        lappend run [list [lreverse $flops] $x1 $y1 $x0 $y0]
                    }
                    set path [lreplace $path $i $j {*}$run]
                    lassign [lindex $path $i] flops bx by
                    set shorter 1
                }
            }
        }
    }
    return $path
}

# The next group is the one with the flop nearest the last flop taken, and
# inside a group the path goes to the nearest flop not yet taken. The path
# inside each group and then the order of the groups are shortened.
proc domain_path {groups domain x y} {
    set domain_groups [dict filter $groups script {key flops} {expr {[lindex $key 0] eq $domain}}]
    set path {}
    while {[dict size $domain_groups] > 0} {
        set reach inf
        dict for {group flops} $domain_groups {
            lassign [nearest $flops $x $y] index distance
            if {$distance < $reach} {
                set next  $group
                set reach $distance
            }
        }
        set flops [dict get $domain_groups $next]
        dict unset domain_groups $next
        set stretch {}
        while {[llength $flops] > 0} {
            set index [lindex [nearest $flops $x $y] 0]
            lassign [lindex $flops $index] inst x y
            lappend stretch [list [list [list $inst $x $y]] $x $y $x $y]
            set flops [lreplace $flops $index $index]
        }
        set stretch [shorten $stretch]
        set flops {}
        foreach piece $stretch {
            lappend flops {*}[lindex $piece 0]
        }
        lassign [lindex $stretch 0] - x0 y0
        lassign [lindex $stretch end] - - - x y
        lappend path [list $flops $x0 $y0 $x $y]
    }
    set flops {}
    foreach piece [shorten $path] {
        lappend flops {*}[lindex $piece 0]
    }
    return $flops
}

proc pad_inst {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 942 "port $port has no pad"
}

# The ring flops start where chain 0 leaves the sample flops, and the core
# flops where it leaves the ring flops.
set start  [centre [pad_inst $block "smp_data\[0\]"]]
set sample [domain_path $groups smp_clk {*}$start]
set head   [lrange $sample 0 [expr {[llength $sample] / $chains - 1}]]
if {[llength $head] > 0} {
    set start [lrange [lindex $head end] 1 2]
}
set ring   [domain_path $groups ring_clk {*}$start]
if {[llength $ring] > 0} {
    set start [lrange [lindex $ring end] 1 2]
}
set core   [domain_path $groups clk {*}$start]
set used   0
set order  {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
    set first  [expr {$chain * [llength $sample] / $chains}]
    set last   [expr {($chain + 1) * [llength $sample] / $chains - 1}]
    set members [lrange $sample $first $last]
    if {$chain == 0} {
        lappend members {*}$ring
    }
    set need [expr {$length - [llength $members]}]
    if {$need < 0} {
        utl::error FLW 945 "chain $chain holds more sample and ring flops than its length"
    }

    # A piece of the core path runs the way that leaves the shorter links to
    # the chain's last sample or ring flop and to its scan-out mux.
    set mux [$block findInst u_scan_omux_$chain]
    if {$mux eq "NULL"} {
        utl::error FLW 943 "no scan-out mux u_scan_omux_$chain"
    }
    set piece [lrange $core $used [expr {$used + $need - 1}]]
    incr used $need
    lassign [lindex $members end] inst x0 y0
    lassign [centre $mux] x1 y1
    lassign [lindex $piece 0] inst ax ay
    lassign [lindex $piece end] inst bx by
    set forward  [expr {abs($ax - $x0) + abs($ay - $y0) + abs($x1 - $bx) + abs($y1 - $by)}]
    set backward [expr {abs($bx - $x0) + abs($by - $y0) + abs($x1 - $ax) + abs($y1 - $ay)}]
    if {$backward < $forward} {
        set piece [lreverse $piece]
    }
    lappend members {*}$piece
    set members [lmap member $members {lindex $member 0}]

    # Move a first-stage tail back until a safe flop ends the chain.
    set tail [expr {[llength $members] - 1}]
    for {set index $tail} {$index >= 0} {incr index -1} {
        if {![only_feeds_one_flop [lindex $members $index]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 941 "chain $chain has no flop that may end it"
    }
    if {$index != $tail} {
        set safe    [lindex $members $index]
        set members [lreplace $members $index $index]
        lappend members $safe
    }
    lappend order $members
}

# ----------------------------------------------------------------------------
# stitch
# ----------------------------------------------------------------------------
proc q_net {block inst} {
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set members  [lindex $order $chain]
    set previous [[[pad_inst $block "smp_data\[$chain\]"] findITerm p2c] getNet]
    set length   0
    set longest  0
    set changes  0
    set last     ""
    foreach inst $members {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $block $inst]
        if {$last ne ""} {
            lassign [centre $last] x0 y0
            lassign [centre $inst] x1 y1
            set step    [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set length  [expr {$length + $step}]
            set longest [expr {max($longest, $step)}]
            if {[dict get $group_of $last] ne [dict get $group_of $inst]} {
                incr changes
            }
        }
        set last $inst
    }

    # The chain's output replaces the tie on its scan-out mux. The floorplan
    # may have given that tie a new instance, so its driver goes too.
    set mux     [$block findInst u_scan_omux_$chain]
    set a1      [$mux findITerm A1]
    set tie_net [$a1 getNet]
    $a1 disconnect
    $a1 connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set driver [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie_net
        }
    }
    set tie [$block findInst u_scan_tie_$chain]
    if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
    }
    puts [format "Scan: chain %d has %d flops, from smp_data\[%d\] to u_scan_omux_%d,\
        %.0f um of links, longest %.0f um, %d changes of clock group" $chain [llength $members] \
        $chain $chain [expr {double($length) / $dbu}] [expr {double($longest) / $dbu}] $changes]
}

# ----------------------------------------------------------------------------
# unplace
# ----------------------------------------------------------------------------
foreach entry $unplaced {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus NONE
}
