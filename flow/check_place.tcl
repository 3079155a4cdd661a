# ============================================================================
# check_place.tcl  Constraints, macros and supplies of the placed design
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

set mode     $::env(CHECK_MODE)
set design   [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc      [file normalize [file join [file dirname $::env(SDC_FILE)] leola_mud_$mode.sdc]]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL: $text"
}

# ----------------------------------------------------------------------------
# design and constraints
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
source $::env(LAYER_PARASITICS_FILE)

# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply.
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$mode SDC: $line"
    }
}

# ----------------------------------------------------------------------------
# endpoints
# ----------------------------------------------------------------------------
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
foreach line [split [string trim $log] "\n"] {
    if {[string trim $line] ne ""} {
        fail "$mode check_setup: $line"
    }
}

# ----------------------------------------------------------------------------
# placed timing, for the record
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "timing: %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 3

# ----------------------------------------------------------------------------
# macros and supplies, once in the main mode
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            fail "macro $name is in [$inst getOrient], not N or FS"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name is outside the core"
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name $box]
    }
    if {[llength $boxes] == 0} {
        fail "no macros"
    }

    # Every supply pin is on a supply net of its own kind.
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {[incr open] <= 20} {
                    fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open > 20} {
        fail "[expr {$open - 20}] more supply pins are not on a supply net"
    }

    # Each grid reaches its pads, the macros' pins and every placed cell.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "$net grid: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAIL: $mode, [llength $failures] failures in the placed design"
    exit 1
}
puts "CHECK PASS: $mode, constraints, macros and supplies of the placed design"
