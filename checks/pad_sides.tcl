# ============================================================================
# pad_sides.tcl  Signal and supply pads on their specified sides
# ============================================================================

set design   $::env(LAYOUT_ODB)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

if {![file exists $design]} {
    puts "CHECK pad_sides FAIL no database $design"
    exit 1
}
read_db $design
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# sides of the interface specification, section 1
# ----------------------------------------------------------------------------
set port_side [dict create \
    smp_clk west  smp_data west  smp_ch west  smp_valid west  smp_frame west \
    sym_clk east  sym_data east  sym_ch east  sym_valid east  sym_first east \
    clk     south rst_n    south ring_clk south ring_frame south \
    ring_din south ring_dout south test_mode south scan_en south]
set port_count 50

set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set supply_count [dict create \
    west  {VDD 1 VSS 1 IOVDD 0 IOVSS 0} \
    east  {VDD 1 VSS 1 IOVDD 1 IOVSS 1} \
    south {VDD 1 VSS 1 IOVDD 1 IOVSS 1} \
    north {VDD 2 VSS 2 IOVDD 1 IOVSS 1}]

# ----------------------------------------------------------------------------
# side of a pad
# ----------------------------------------------------------------------------
# A pad is on a side when its whole cell lies beyond that edge of the core
# and inside the die. A cell beyond two edges stands in a corner.
proc side_of {inst} {
    global core die
    set box   [$inst getBBox]
    set sides {}
    if {[$box xMax] <= [$core xMin]} { lappend sides west }
    if {[$box xMin] >= [$core xMax]} { lappend sides east }
    if {[$box yMax] <= [$core yMin]} { lappend sides south }
    if {[$box yMin] >= [$core yMax]} { lappend sides north }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
        || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        return "outside the die"
    }
    if {[llength $sides] != 1} {
        return [expr {[llength $sides] ? "in a corner" : "inside the core"}]
    }
    return [lindex $sides 0]
}

proc pad_of_port {bterm} {
    set net  [$bterm getNet]
    set pads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                lappend pads [$iterm getInst]
            }
        }
    }
    return $pads
}

# ----------------------------------------------------------------------------
# signal pads
# ----------------------------------------------------------------------------
set signals 0
array set signal_on {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set name [$bterm getName]
    set port [regsub {\[\d+\]$} $name {}]
    set pads [pad_of_port $bterm]
    if {![dict exists $port_side $port]} {
        fail "port $name is not in the interface specification"
        continue
    }
    if {[llength $pads] != 1} {
        fail "port $name has [llength $pads] pads"
        continue
    }
    set inst [lindex $pads 0]
    if {![$inst isPlaced]} {
        fail "pad [$inst getName] of port $name is not placed"
        continue
    }
    set side [side_of $inst]
    incr signal_on($side)
    if {$side ne [dict get $port_side $port]} {
        fail "port $name: pad [$inst getName] is $side, not [dict get $port_side $port]"
    }
}
if {$signals != $port_count} {
    fail "$signals signal ports, not $port_count"
}

# ----------------------------------------------------------------------------
# supply pads
# ----------------------------------------------------------------------------
set found [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {supply supply_master} $supply_masters {
        if {$master eq $supply_master} {
            dict incr found "[side_of $inst] $supply"
        }
    }
}
set supplies 0
dict for {key count} $found {
    incr supplies $count
    if {![dict exists $supply_count [lindex $key 0]]} {
        fail "$count [lindex $key end] pads are [lrange $key 0 end-1]"
    }
}

# ----------------------------------------------------------------------------
# report
# ----------------------------------------------------------------------------
set misses {}
puts [format "%-8s %8s %5s %5s %5s %5s" side signal VDD VSS IOVDD IOVSS]
dict for {side expected} $supply_count {
    set row [format "%-8s %8d" $side [expr {[info exists signal_on($side)] ? $signal_on($side) : 0}]]
    dict for {supply count} $expected {
        set seen [expr {[dict exists $found "$side $supply"] ? [dict get $found "$side $supply"] : 0}]
        append row [format " %5s" "$seen/$count"]
        if {$seen != $count} {
            lappend misses "$side side has $seen $supply pads, not $count"
        }
    }
    puts $row
}
foreach text $misses {
    fail $text
}

set figures "signal=$signals supply=$supplies"
if {[llength $failures]} {
    puts "CHECK pad_sides FAIL $figures misses=[llength $failures]"
    exit 1
}
puts "CHECK pad_sides PASS $figures"
