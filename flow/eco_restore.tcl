# ============================================================================
# eco_restore.tcl  Moved start cells back to their start place
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# A start cell that a repair round resized can be legalised away from its
# start place, since the wider master no longer fits there (r029: fanout8253,
# buf_4 to buf_8, 22 um west). Such a cell takes its start master and place
# back wherever only decaps stand on the start sites, and its nets are routed
# again. A cell whose start sites hold other cells stays and is reported.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# start state
# ----------------------------------------------------------------------------
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_cells [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        continue
    }
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start_db

# ----------------------------------------------------------------------------
# moved cells
# ----------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    lassign [$inst getLocation] px py
    if {$px != $x || $py != $y || [$inst getOrient] ne $orient} {
        lappend moved $inst
    }
}

foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

set restored 0
set kept 0
set touched [dict create]
foreach inst $moved {
    set name [$inst getName]
    lassign [dict get $start_cells $name] master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]

    set decaps {}
    set blocking {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
            if {[string match sg13g2_decap_* [[$other getMaster] getName]]} {
                lappend decaps $other
            } else {
                lappend blocking [$other getName]
            }
        }
    }
    if {[llength $blocking]} {
        puts "ECO: $name stays at [$inst getLocation], its start sites hold [join $blocking {, }]"
        incr kept
        continue
    }

    foreach decap $decaps {
        odb::dbInst_destroy $decap
    }
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
    puts "ECO: $name back to $master_name at $x $y $orient"
    incr restored
}
check_placement

# ----------------------------------------------------------------------------
# routes
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_iterations 5

puts "ECO restore: [llength $moved] start cells off their start place, $restored back, $kept kept, [dict size $touched] nets to route again"
write_db $::env(ECO_OUTPUT)
