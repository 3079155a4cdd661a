# ============================================================================
# eco_cones.tcl  Changed registers' fan-in cones into the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(ECO_INPUT)
source $::env(ECO_PLAN)

set db    [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# scan twins of the patched netlist's registers, as the floorplan swaps them
set scan_twin [dict create \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2]

# ----------------------------------------------------------------------------
# names
# ----------------------------------------------------------------------------
# The database escapes the brackets of its hierarchical names, and Yosys
# appends the register's type to its name, which the plan leaves out.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set registers [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    dict set instances $name $inst
    if {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
        regsub {\$_[A-Z0-9_]+_$} $name {} base
        dict set registers $base $inst
    }
}

proc register {base} {
    global registers
    if {![dict exists $registers $base]} {
        utl::error FLW 950 "ECO: register $base is not in the database"
    }
    return [dict get $registers $base]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 951 "ECO: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# room and routes
# ----------------------------------------------------------------------------
# The fillers give way to the new cells and return with the ECO route. The
# global router starts from the routed design and takes back the capacity
# that the flow held back for detailed routing, as the timing ECO does.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

set new_leaves [dict create]
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# ----------------------------------------------------------------------------
# new cells and nets
# ----------------------------------------------------------------------------
# Cone cells take an eco_ prefix on their last name, since the patched
# netlist numbers its cells afresh and its numbers meet the database's.
set new_cells [dict create]
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    set leaf [file tail $name]
    set path [file dirname $name]
    if {[string match *_eco_hold $leaf]} {
        set inst_name [escaped "$path/eco_hold_[llength [dict keys $new_cells]]"]
    } else {
        set inst_name [escaped "$path/eco_$leaf"]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_cells $name $inst
}

set new_nets [dict create]
proc new_net {id} {
    global new_nets block
    if {![dict exists $new_nets $id]} {
        dict set new_nets $id [odb::dbNet_create $block "eco_net_$id"]
    }
    return [dict get $new_nets $id]
}

# new registers with their scan twins and output nets
set added_registers [dict create]
foreach entry $eco_registers {
    lassign $entry base cell kind master_name
    if {$kind ne "new"} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set inst [odb::dbInst_create $block $twin [escaped $cell]]
    set q_net [odb::dbNet_create $block [escaped $base]]
    [$inst findITerm Q] connect $q_net
    dict set registers $base $inst
    dict set added_registers $base $inst
}

# A new or moved register joins its neighbour's leaf net of the clock tree
# while that net has fewer than eight sinks, the kit's fanout limit, else
# the leaf of the same parent with the fewest, else a new leaf buffer of
# the same cell on that parent.
set leaf_buffers 0
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set spare_leaves [dict create]
proc clock_leaf {neighbour} {
    global block leaf_buffers new_leaves spare_leaves
    set net [pin_net $neighbour CLK]
    if {[sinks $net] < 8} {
        return $net
    }
    set driver [driver_of $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        return $net
    }
    set parent [pin_net $driver A]
    set best $net
    foreach iterm [$parent getITerms] {
        set leaf [$iterm getInst]
        if {![$iterm isInputSignal] || [[$leaf getMaster] getName] ne [[$driver getMaster] getName]} {
            continue
        }
        set leaf_net [[$leaf findITerm X] getNet]
        if {$leaf_net ne "NULL" && [sinks $leaf_net] < [sinks $best]} {
            set best $leaf_net
        }
    }
    if {[sinks $best] < 8} {
        return $best
    }

    # Every leaf of the parent is full, so a new leaf buffer hangs on the
    # nearest net above with room (r028: 30 new ring registers left eight
    # ring_clk leaves at 11 sinks when their parent was full too), and the
    # later registers of the same parent fill it first.
    set parent_name [$parent getName]
    if {[dict exists $spare_leaves $parent_name]} {
        set spare [dict get $spare_leaves $parent_name]
        if {[sinks $spare] < 8} {
            return $spare
        }
    }
    set upper $parent
    while {[sinks $upper] >= 8} {
        set upper_driver [driver_of $upper]
        if {$upper_driver eq "" || [[$upper_driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
            return $best
        }
        set upper [pin_net $upper_driver A]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_buffer_$leaf_buffers"]
    set leaf_net [odb::dbNet_create $block "eco_clock_net_$leaf_buffers"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    dict set spare_leaves $parent_name $leaf_net
    [$buffer findITerm X] connect $leaf_net
    lassign [$driver getLocation] x y
    dict set new_leaves [$buffer getName] [list $buffer $x $y]
    touch $upper
    incr leaf_buffers
    return $leaf_net
}

# A constant gets a tie cell of its own beside the pin, as the flow gives
# every register's reset.
set ties 0
proc source_net {source load_name} {
    global block db ties instances
    lassign $source kind first second
    switch $kind {
        new   { return [new_net $first] }
        flop  { return [pin_net [register $first] Q] }
        clock { return [clock_leaf [register $first]] }
        reset { return [pin_net [register $first] RESET_B] }
        pin   {
            if {![dict exists $instances $first]} {
                utl::error FLW 952 "ECO: cell $first is not in the database"
            }
            return [pin_net [dict get $instances $first] $second]
        }
        const {
            set master [$db findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set path [file dirname [plain $load_name]]
            set tie [odb::dbInst_create $block $master "$path/eco_tie_$ties"]
            set net [odb::dbNet_create $block "$path/eco_tie_net_$ties"]
            [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
            incr ties
            return $net
        }
    }
    utl::error FLW 953 "ECO: unknown source $source"
}

# ----------------------------------------------------------------------------
# cone pins
# ----------------------------------------------------------------------------
foreach entry $eco_pins {
    lassign $entry cell pin source
    set inst [dict get $new_cells $cell]
    set net [source_net $source [$inst getName]]
    [$inst findITerm $pin] connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------------
# A changed register keeps its place and scan links, and takes its new
# data and, where its gate or its reset logic changed, its new clock or
# reset. A new register sits
# on the clock of an unchanged neighbour, behind that neighbour's gate, and
# joins the scan chain just ahead of it.
set old_data {}
set chained 0
foreach entry $eco_registers {
    lassign $entry base cell kind master_name data clock reset
    set inst [register $base]
    set d_net [source_net $data [$inst getName]]
    if {[lindex $clock 1] eq $base} {
        set clock_net [pin_net $inst CLK]
    } else {
        set clock_net [source_net $clock [$inst getName]]
    }

    if {$kind eq "changed"} {
        set d_iterm [$inst findITerm D]
        lappend old_data [$d_iterm getNet]
        touch [$d_iterm getNet]
        $d_iterm disconnect
        $d_iterm connect $d_net
        touch $d_net
        set clk_iterm [$inst findITerm CLK]
        if {[$clk_iterm getNet] ne $clock_net} {
            touch [$clk_iterm getNet]
            $clk_iterm disconnect
            $clk_iterm connect $clock_net
            touch $clock_net
            puts $report "clock   $base"
        }
        if {[lindex $reset 0] ni {reset const}} {
            set reset_iterm [$inst findITerm RESET_B]
            set reset_net [source_net $reset [$inst getName]]
            touch [$reset_iterm getNet]
            $reset_iterm disconnect
            $reset_iterm connect $reset_net
            touch $reset_net
            puts $report "reset   $base"
        }
        puts $report "changed $base"
        continue
    }

    [$inst findITerm D] connect $d_net
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect [source_net $reset [$inst getName]]
    foreach net [list $d_net $clock_net [[$inst findITerm RESET_B] getNet]] {
        touch $net
    }

    set neighbour [register [lindex $clock 1]]
    [$inst findITerm SCE] connect [pin_net $neighbour SCE]
    set scan_in [[$neighbour findITerm SCD] getNet]
    [$neighbour findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$neighbour findITerm SCD] connect [pin_net $inst Q]
    touch $scan_in
    touch [pin_net $inst Q]
    touch [pin_net $inst SCE]
    incr chained
    puts $report "new     $base ahead of [$neighbour getName]"
}

# ----------------------------------------------------------------------------
# dead logic
# ----------------------------------------------------------------------------
# The old cones' cells that now drive nothing are taken away, with the
# antenna diodes and tie cells on their nets, and the sweep follows their
# inputs upstream.
proc sequential {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {^sg13g2_(s?dfr|s?lgcp|dll|dlh)} $name]
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    if {[sequential $inst] || [regexp {^sg13g2_(fill|decap|antenna|tie)} $name]} {
        return 0
    }
    return 1
}

proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        incr count
    }
    return $count
}

set removed {}
set queue $old_data
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[live_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend queue $input
            touch $input
        }
    }
    lappend removed [$driver getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
foreach name $removed {
    puts $report "removed $name"
}

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the placed cells that it joins
# on nets of at most 16 pins (resets and scan enables would pull it to the
# die's middle), cells joined only to new cells at the mean of those, and a
# cell on wider nets alone at the mean of all its nets' cells.
set placed_cells [dict create]
dict for {name inst} $new_cells {
    dict set placed_cells [$inst getName] $inst
}
dict for {base inst} $added_registers {
    dict set placed_cells [$inst getName] $inst
}
foreach inst [$block getInsts] {
    if {[string match */eco_tie_* [$inst getName]]} {
        dict set placed_cells [$inst getName] $inst
    }
}
dict for {name entry} $new_leaves {
    dict set placed_cells $name [lindex $entry 0]
}

set targets [dict create]
dict for {name entry} $new_leaves {
    dict set targets $name [lrange $entry 1 2]
}
for {set pass 0} {$pass < 8} {incr pass} {
    set limit [expr {$pass < 6 ? 16 : 1000000}]
    dict for {name inst} $placed_cells {
        if {($pass >= 6 && [dict exists $targets $name]) || [dict exists $new_leaves $name]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > $limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
                    continue
                }
                if {[dict exists $placed_cells $neighbour_name]} {
                    if {[dict exists $targets $neighbour_name]} {
                        lassign [dict get $targets $neighbour_name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } elseif {[$neighbour isPlaced]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set targets $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
dict for {name inst} $placed_cells {
    if {![dict exists $targets $name]} {
        utl::error FLW 954 "ECO: no place found for $name"
    }
}

# Each new cell, the widest first, takes the nearest free gap to its start
# in its own row or the thirty rows either side. Where a gap that is free but
# for decaps lies 20 um nearer, those decaps give way. The legaliser then
# only aligns the cells to their sites.
set spans [dict create]
set taken [dict create]
foreach row $rows {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
    if {[dict exists $placed_cells [$inst getName]] || ![$inst isPlaced] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[string match sg13g2_decap_* [[$inst getMaster] getName]] ? "decap" : "cell"}]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $kind $inst]
}

# best start for a cell of this width in this row, over gaps that the
# blocking kinds leave free
proc best_gap {y x width kinds} {
    global spans taken
    if {![dict exists $spans $y]} {
        return {}
    }
    set blocks {}
    if {[dict exists $taken $y]} {
        foreach item [dict get $taken $y] {
            if {[lindex $item 2] in $kinds} {
                lappend blocks [lrange $item 0 1]
            }
        }
    }
    set blocks [lsort -integer -index 0 $blocks]
    set best {}
    foreach span [dict get $spans $y] {
        lassign $span low high
        set start $low
        set gaps {}
        foreach block $blocks {
            lassign $block block_low block_high
            if {$block_high <= $low || $block_low >= $high} {
                continue
            }
            lappend gaps [list $start [expr {min($block_low, $high)}]]
            set start [expr {max($start, $block_high)}]
        }
        lappend gaps [list $start $high]
        foreach gap $gaps {
            lassign $gap gap_low gap_high
            if {$gap_high - $gap_low >= $width} {
                set place [expr {min(max($x, $gap_low), $gap_high - $width)}]
                set cost [expr {abs($place - $x)}]
                if {$best eq {} || $cost < [lindex $best 1]} {
                    set best [list $place $cost]
                }
            }
        }
    }
    return $best
}

proc find_place {x y width kinds} {
    global row_height
    set best {}
    for {set step 0} {$step <= 60} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $row_height}]
        set row_y [expr {$y + $offset}]
        set gap [best_gap $row_y $x $width $kinds]
        if {$gap eq {}} {
            continue
        }
        set cost [expr {[lindex $gap 1] + abs($offset)}]
        if {$best eq {} || $cost < [lindex $best 2]} {
            set best [list [lindex $gap 0] $row_y $cost]
        }
    }
    return $best
}

set order [lsort -integer -decreasing -index 0 [lmap name [dict keys $placed_cells] {
    list [[[dict get $placed_cells $name] getMaster] getWidth] $name
}]]
set units [$block getDbUnitsPerMicron]
set cleared 0
foreach pair $order {
    lassign $pair width name
    set inst [dict get $placed_cells $name]
    lassign [dict get $targets $name] x y
    # a tie cell goes beside the pin that it holds, placed before it
    if {[string match */eco_tie_* $name]} {
        set pin [expr {[$inst findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [[$iterm getInst] getLocation] x y
            }
        }
    }
    set y [expr {$row_base + round(double($y - $row_base) / $row_height) * $row_height}]
    set width [expr {$width + 2 * $site_width}]
    set free [find_place $x $y $width {cell decap}]
    set open [find_place $x $y $width {cell}]
    if {$open eq {}} {
        utl::error FLW 954 "ECO: no room for $name within thirty rows"
    }
    if {$free ne {} && [lindex $free 2] <= [lindex $open 2] + 20 * $units} {
        set choice $free
    } else {
        set choice $open
        lassign $choice place row_y
        set kept {}
        foreach item [dict get $taken $row_y] {
            lassign $item low high kind decap
            if {$kind eq "decap" && $low < $place + $width && $high > $place} {
                lappend removed [$decap getName]
                puts $report "removed [$decap getName]"
                odb::dbInst_destroy $decap
                incr cleared
            } else {
                lappend kept $item
            }
        }
        dict set taken $row_y $kept
    }
    lassign $choice place row_y
    set place [expr {round(double($place + $site_width) / $site_width) * $site_width}]
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    dict lappend taken $row_y [list [expr {$place - $site_width}] [expr {$place + $width - $site_width}] cell $inst]
    dict set targets $name [list $x $y]
}

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set legal [expr {![catch {detailed_placement}]}]
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    utl::error FLW 955 "ECO: the new cells found no legal place"
}
check_placement

set moved 0
dict for {name inst} $placed_cells {
    lassign [dict get $targets $name] x y
    lassign [$inst getLocation] px py
    set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}

# ----------------------------------------------------------------------------
# routes
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires, and the incremental global
# route lays guides for them; the ECO route then lays their wires.
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
dict for {id net} $new_nets {
    incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_iterations 5

set units [$block getDbUnitsPerMicron]
set summary [format "ECO cones: %d registers (%d new, %d chained), %d cone cells, %d ties, %d leaf buffers, %d cells removed, %d decaps cleared, %d fillers taken away, %d nets to route, largest move from start %.1f um" \
    [llength $eco_registers] [dict size $added_registers] $chained [llength $eco_cells] $ties $leaf_buffers \
    [expr {[llength $removed] - $cleared}] $cleared $fillers $rerouted [expr {double($moved) / $units}]]
puts $summary
puts $report $summary
close $report
write_db $::env(ECO_OUTPUT)
