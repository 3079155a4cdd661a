# ============================================================================
# clock_power.tcl  Clock network power by part, kind and group
# ============================================================================

set design  $::env(LAYOUT_ODB)
set run     $::env(POWER_RUN)
set corner  [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
set sdc     $::env(POWER_SDC)
set spef    [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set out_dir $::env(CHECK_OUT)
set checks  [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : [file dirname [info script]]}]
set estimated 0

proc fail {text} {
    puts "CHECK clock_power FAIL $::run $text"
    exit 1
}

foreach file [list $design $sdc] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------------
# design, libraries, constraints and parasitics
# ----------------------------------------------------------------------------
source [file join $checks kit_liberty.tcl]
source [file join $checks gated_clocks.tcl]
read_db $design
set libraries [read_kit_liberty $corner $out_dir/$run/liberty]
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "run         $run"
puts "corner      $corner"
puts "database    $design"
puts "liberty     [join [lmap file $libraries {file tail $file}] {, }]"

if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no parasitics $spef"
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
        fail "parasitic annotation report not understood"
    }
    set missing {}
    foreach name [split [string trim $listing] \n] {
        set name [string trim $name]
        if {$name eq "" || [string first / $name] < 0 || [string match */pad $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing] + $partial > 0} {
        fail "[llength $missing] drivers without parasitics, $partial partly without, first [lindex $missing 0]"
    }
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement, no SPEF given"
    set estimated 1
}

# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------
if {[info exists ::env(ACTIVITY_DIR)] && $::env(ACTIVITY_DIR) ne ""} {
    set activity_dir $::env(ACTIVITY_DIR)
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    if {[catch {exec $python [file join $checks activity_window.py] $activity_dir/$run.json $out_dir} prepared]} {
        puts $prepared
        fail "activity could not be prepared"
    }
    puts $prepared
    if {![regexp {^activity (vcd|saif) (\S+) (\S+) (\S+) (\S+)} [lindex [split $prepared \n] end] -> kind file scope start end]} {
        fail "activity line not understood"
    }
    if {$kind eq "vcd"} {
        read_vcd -scope $scope $file
    } else {
        read_saif -scope $scope $file
    }

    # The clock network is left out of the dump and takes its clocks'
    # activity, and diode and bond-pad pins have no power, so neither counts
    # against the floor, as in the power check.
    set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED_PCT)] ? $::env(POWER_MIN_ANNOTATED_PCT) : 95.0}]
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {(?m)^\s*(vcd|saif)\s+(\d+)\s*$} $annotation -> source annotated]
        || ![regexp {(?m)^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]
        || ![regexp {(?s)Unannotated pins:\s*\n(.*)$} $annotation -> listing]} {
        puts $annotation
        fail "activity annotation report not understood"
    }
    set clock_pins 0
    set passive_pins 0
    set missing_pins {}
    foreach name [split [string trim $listing] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} {
                fail "unannotated pin '$name' not found"
            }
            lappend missing_pins $name
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin clocks] ne ""} {
            incr clock_pins
        } elseif {[string match sg13g2_antenna* $master] || [string match bondpad_* $master]} {
            incr passive_pins
        } else {
            lappend missing_pins $name
        }
    }
    if {$clock_pins + $passive_pins + [llength $missing_pins] != $unannotated} {
        fail "[expr {$clock_pins + $passive_pins + [llength $missing_pins]}] unannotated pins listed, $unannotated counted"
    }
    set counted [expr {$annotated + [llength $missing_pins]}]
    set annotated_pct [expr {$counted > 0 ? 100.0 * $annotated / $counted : 0.0}]
    puts [format "annotation  %d pins from the dump, %d without activity, %.1f%%" \
        $annotated [llength $missing_pins] $annotated_pct]
    if {$annotated_pct < $min_annotated} {
        fail "[format %.1f $annotated_pct]% of pins annotated, below $min_annotated%"
    }

    # gated clocks as in the power check
    if {$kind ne "vcd"} {
        fail "the clock gates' pulses are counted from a VCD, and this run has $kind"
    }
    file mkdir $out_dir/$run
    if {[catch {gated_clock_activity $file $scope $start $end $out_dir/$run} gated]} {
        fail "clock gate activity: $gated"
    }
    puts "gated       [dict size $gated] clock gates, pulses from the dump"
} else {
    # Without a dump every input toggles once in ten core cycles and every
    # clock gate is open half the time, so the gated trees run at half rate.
    # The rate is given as a density, since -activity divides by a minimum
    # period that the timer finds far below any clock's before an update.
    set density [expr {0.1 / [get_property [get_clocks clk] period]}]
    set_power_activity -input -density $density -duty 0.5
    foreach cell [get_cells -quiet -filter "ref_name=~sg13g2_*lgcp*" *] {
        set enable [$cell find_pin GATE]
        if {$enable ne "NULL"} {
            set_power_activity -pins $enable -density $density -duty 0.5
        }
    }
    puts "note: no activity dump, inputs at 0.1 and clock gate enables at duty 0.5, so the figures are estimates"
    set estimated 1
}

# ----------------------------------------------------------------------------
# clock group of the power check
# ----------------------------------------------------------------------------
set scene  [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
    fail "design power has [llength $groups] figures, not 24"
}
set group_power [lmap index {12 13 14 15} {expr {1000.0 * [lindex $groups $index]}}]
set cells_power [expr {1000.0 * ([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15])}]
regexp {_(\d+)p(\d+)V_} [dict get $kit_corners $corner stdcell] -> volts_whole volts_fraction
set volts "$volts_whole.$volts_fraction"

# ----------------------------------------------------------------------------
# cells on the clock network
# ----------------------------------------------------------------------------
# The timer counts a cell in its clock group when every output pin is on
# the clock network. Decap, fill and antenna cells have no output, so they
# count there too, with their leakage. Macros and pads have groups of their
# own.
set clock_cells {}
foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
        continue
    }
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set outputs {}
    set inputs  {}
    set on_clock 1
    set pins [$cell pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [sta::pin_direction $pin]
        if {$direction in {output tristate bidirect}} {
            if {![sta::is_clock $pin]} {
                set on_clock 0
                break
            }
            lappend outputs $pin
        } elseif {$direction eq "input" && [sta::is_clock $pin]} {
            lappend inputs $pin
        }
    }
    $pins finish
    if {!$on_clock} {
        continue
    }
    set name [get_full_name $cell]
    lappend clock_cells $name
    set cell_master($name) [$master getName]
    set cell_power($name)  [lmap watts [lrange [sta::instance_power $cell $scene] 0 2] {expr {1000.0 * $watts}}]
    set cell_outputs($name) $outputs
    set cell_object($name) $cell

    # The clock input is the one whose clock leaves the output. A test clock
    # mux passes only its functional input, and the divided clock starts at
    # its mux's output.
    set cell_input($name) ""
    if {[llength $outputs]} {
        set leaving [lmap clock [get_property [lindex $outputs 0] clocks] {get_full_name $clock}]
        foreach pin $inputs {
            foreach clock [get_property $pin clocks] {
                if {[get_full_name $clock] in $leaving && $cell_input($name) eq ""} {
                    set cell_input($name) $pin
                }
            }
        }
    }
}

# cells against the group
set sum {0.0 0.0 0.0}
foreach name $clock_cells {
    set sum [lmap total $sum figure $cell_power($name) {expr {$total + $figure}}]
}
set sum_total [expr [join $sum +]]
set group_total [lindex $group_power 3]
puts ""
puts [format "clock group of the power check  %9.4f mW (internal %.4f, switching %.4f, leakage %.4f)" \
    $group_total {*}[lrange $group_power 0 2]]
puts [format "clock cells summed              %9.4f mW over %d cells" $sum_total [llength $clock_cells]]
if {$group_total <= 0.0 || abs($sum_total - $group_total) > 1e-3 * $group_total} {
    fail [format "clock cells sum to %.4f mW, the clock group is %.4f mW" $sum_total $group_total]
}

# ----------------------------------------------------------------------------
# clock nets
# ----------------------------------------------------------------------------
# Each clock net is followed from its driver to its loads. A load on a cell
# outside the clock network is a sink, a register or macro clock pin.
proc name_of_pin {pin} {
    return [get_full_name [$pin instance]]
}

set clock_nets {}
set routed_nets 0
proc add_net {net driver} {
    global clock_nets net_object net_driver net_loads net_pin_cap net_wire_cap net_length routed_nets net_of_db
    global scene cell_power
    set key [get_full_name $net]
    if {[info exists net_driver($key)]} {
        return $key
    }
    lappend clock_nets $key
    set net_object($key)   $net
    set net_driver($key)   $driver
    set net_pin_cap($key)  [$net pin_capacitance $scene max]
    set net_wire_cap($key) [$net wire_capacitance $scene max]
    set net_loads($key) {}
    foreach pin [sta::net_load_pins $net] {
        set port [$pin liberty_port]
        set cap  [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
        lappend net_loads($key) [list [name_of_pin $pin] [get_full_name $pin] $cap $pin]
    }
    set net_length($key) ""
    set db_net [sta::sta_to_db_net $net]
    set net_of_db([$db_net getName]) $key
    if {[$db_net getWire] ne "NULL"} {
        incr routed_nets
    }
    return $key
}

foreach name $clock_cells {
    set cell_nets($name) {}
    foreach pin $cell_outputs($name) {
        set net [$pin net]
        if {$net ne "NULL"} {
            lappend cell_nets($name) [add_net $net $name]
        }
    }
}

# Clock nets that a pad drives carry no clock-group power, but belong to
# the tree's wiring and may hold sinks.
set pad_nets {}
foreach name $clock_cells {
    if {$cell_input($name) eq ""} {
        continue
    }
    set net [$cell_input($name) net]
    set driver [lindex [sta::net_driver_pins $net] 0]
    if {$driver eq ""} {
        continue
    }
    set driver_name [name_of_pin $driver]
    set driver_inst [sta::sta_to_db_inst [$driver instance]]
    if {![info exists cell_power($driver_name)] && $driver_inst ne "NULL" && [[$driver_inst getMaster] isPad]} {
        set key [add_net $net pad:$driver_name]
        if {$key ni $pad_nets} {
            lappend pad_nets $key
            set pad_clock($key) [lmap clock [get_property $driver clocks] {get_full_name $clock}]
        }
    }
}

# routed length
# The router's report names each net as the database does, in which the
# tree builder's names keep an escaped hierarchy separator.
if {$routed_nets > 0} {
    suppress_message GRT 240
    set lengths $out_dir/clock_wires_$run.txt
    report_wire_length -net [lmap key $clock_nets {set net_object($key)}] -detailed_route -file $lengths
    set handle [open $lengths]
    set measured 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length] && [info exists net_of_db($name)]} {
            set net_length($net_of_db($name)) $length
            incr measured
        }
    }
    close $handle
    if {$measured != $routed_nets} {
        fail "router reports the length of $measured clock nets, the database routes $routed_nets"
    }
}

# ----------------------------------------------------------------------------
# tree structure
# ----------------------------------------------------------------------------
set root_gates {}
foreach name $clock_cells {
    if {[string match u_core/u_clkrst/u_gate_*/u_gate $name]} {
        lappend root_gates $name
    }
}
if {[llength $root_gates] == 0} {
    fail "no root gate u_core/u_clkrst/u_gate_*/u_gate on the clock network"
}

proc is_gate {name} {
    return [string match sg13g2_*lgcp* $::cell_master($name)]
}

proc is_buffering {name} {
    return [regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} $::cell_master($name)]
}

proc is_balance {name} {
    return [expr {[string match sg13g2_dlygate* $::cell_master($name)] || [regexp {^(delaybuf|clock_balance)_} $name]}]
}

# The cell that drives a cell's clock input, or pad:NAME, or nothing.
proc parent_of {name} {
    global cell_input net_driver
    if {$cell_input($name) eq ""} {
        return ""
    }
    set key [get_full_name [$cell_input($name) net]]
    if {[info exists net_driver($key)]} {
        return $net_driver($key)
    }
    set driver [lindex [sta::net_driver_pins [$cell_input($name) net]] 0]
    return [expr {$driver eq "" ? "" : "pad:[name_of_pin $driver]"}]
}

# A cell's root: a root gate, the divided clock's mux, or a pad.
proc root_of {name} {
    global root_cache
    if {[info exists root_cache($name)]} {
        return $root_cache($name)
    }
    if {$name in $::root_gates} {
        set root $name
    } else {
        set parent [parent_of $name]
        if {$parent eq ""} {
            set root $name
        } elseif {[string match pad:* $parent]} {
            set root $parent
        } else {
            set root [root_of $parent]
        }
    }
    set root_cache($name) $root
    return $root
}

# What a cell's cone reaches: root gates, the divider, other sinks.
proc cone_of {name} {
    global cone_cache cell_nets net_loads cell_input
    if {[info exists cone_cache($name)]} {
        return $cone_cache($name)
    }
    set cone_cache($name) {}
    set cone [dict create gates {} divider 0 sinks 0]
    foreach key $cell_nets($name) {
        foreach load $net_loads($key) {
            lassign $load load_name pin_name cap pin
            if {[info exists cell_input($load_name)]} {
                if {$cell_input($load_name) eq "" || [get_full_name $cell_input($load_name)] ne $pin_name} {
                    continue
                }
                if {$load_name in $::root_gates} {
                    dict lappend cone gates $load_name
                    continue
                }
                set below [cone_of $load_name]
                dict set cone gates [lsort -unique [concat [dict get $cone gates] [dict get $below gates]]]
                dict set cone divider [expr {[dict get $cone divider] || [dict get $below divider]}]
                dict set cone sinks [expr {[dict get $cone sinks] || [dict get $below sinks]}]
            } elseif {[string match u_core/u_clkrst/divider* $load_name]} {
                dict set cone divider 1
            } else {
                dict set cone sinks 1
            }
        }
    }
    set cone_cache($name) $cone
    return $cone
}

proc unit_of {gate} {
    return [lindex [split $gate /] 2]
}

# The clock of a pad root, from its output pin.
proc pad_clock_of {root} {
    global pad_nets pad_clock net_driver
    foreach key $pad_nets {
        if {$net_driver($key) eq $root} {
            return [lindex $pad_clock($key) 0]
        }
    }
    return unknown
}

# Part of the breakdown by part, and group of the breakdown by group.
foreach name $clock_cells {
    set master $cell_master($name)
    set root   [root_of $name]
    if {[llength $cell_outputs($name)] == 0} {
        set part($name) "no-output cells"
        set group($name) "no-output cells"
        continue
    }
    if {[llength $cell_nets($name)] == 0} {
        set part($name) "dummy loads"
    } elseif {$name in $root_gates} {
        set part($name) "root gates"
    } elseif {[string match root_drive_* $name]} {
        set part($name) "root drive buffers"
    } elseif {[is_balance $name]} {
        set part($name) "delay and balance"
    } elseif {[is_gate $name]} {
        set part($name) "second-level gates"
    } elseif {[string match sg13g2_mux2* $master]} {
        set part($name) "clock muxes"
    } else {
        set part($name) tree
    }

    if {$root in $root_gates} {
        set clock [lindex [get_property [lindex $cell_outputs($root) 0] clocks] 0]
        set group($name) [expr {[get_full_name $clock] eq "clk" ? [unit_of $root] : [get_full_name $clock]}]
    } elseif {[string match pad:* $root]} {
        set clock [pad_clock_of $root]
        if {$clock ne "clk"} {
            set group($name) $clock
        } else {
            set cone [cone_of $name]
            set gates [dict get $cone gates]
            if {[llength $gates] == 1 && ![dict get $cone sinks] && ![dict get $cone divider] && $part($name) ne "tree"} {
                set group($name) [unit_of [lindex $gates 0]]
            } elseif {[llength $gates]} {
                set group($name) trunk
                if {$part($name) eq "tree"} {
                    set part($name) trunk
                }
            } elseif {[dict get $cone sinks] || ![dict get $cone divider]} {
                set group($name) free
            } else {
                set group($name) divider
            }
        }
    } else {
        set group($name) divider
    }
}

# Tree buffers by level, counted below the root gate, the trunk or the pad.
proc level_of {name} {
    global level_cache part
    if {[info exists level_cache($name)]} {
        return $level_cache($name)
    }
    set above 0
    set parent [parent_of $name]
    while {$parent ne "" && ![string match pad:* $parent] && $parent ni $::root_gates} {
        if {$part($parent) eq "tree"} {
            set above [level_of $parent]
            break
        }
        set parent [parent_of $parent]
    }
    set level_cache($name) [expr {$above + 1}]
    return $level_cache($name)
}

set tree_cells [lmap name $clock_cells {expr {$part($name) eq "tree" ? $name : [continue]}}]
foreach name $tree_cells {
    level_of $name
}
foreach name $tree_cells {
    set part($name) [format "tree level %d" $level_cache($name)]
}

# Buffering cells from a group's root down to a cell's output.
proc depth_of {name} {
    global depth_cache group
    if {[info exists depth_cache($name)]} {
        return $depth_cache($name)
    }
    if {$name in $::root_gates || $group($name) eq "divider" && [parent_of $name] eq ""} {
        set depth 0
    } else {
        set parent [parent_of $name]
        set depth [expr {$parent eq "" || [string match pad:* $parent] ? 0 : [depth_of $parent]}]
        incr depth [is_buffering $name]
    }
    set depth_cache($name) $depth
    return $depth
}

# ----------------------------------------------------------------------------
# switching power by capacitance
# ----------------------------------------------------------------------------
# A net's switching power is shared out in proportion to its wire and each
# load pin's capacitance. A pin's share goes to the register and macro clock
# pins when it is a sink, else to the tree cell that it enters.
set sink_kinds {"register pins" "macro pins" "other sinks"}
foreach kind [list wire "tree cell pins" "dummy load pins" {*}$sink_kinds] {
    set by_capacitance($kind) 0.0
}
foreach pin [all_registers -clock_pins] {
    set register_pin([get_full_name $pin]) 1
}
set implied_max 0.0
foreach name $clock_cells {
    set sink_share($name) 0.0
    set switching [lindex $cell_power($name) 1]
    set outputs [llength $cell_nets($name)]
    foreach key $cell_nets($name) {
        set share [expr {$switching / $outputs}]
        set load_cap [expr {$net_pin_cap($key) + $net_wire_cap($key)}]
        if {$load_cap <= 0.0} {
            continue
        }
        set port_sum 0.0
        foreach load $net_loads($key) {
            set port_sum [expr {$port_sum + [lindex $load 2]}]
        }
        set by_capacitance(wire) [expr {$by_capacitance(wire) + $share * $net_wire_cap($key) / $load_cap}]
        set pin_share [expr {$share * $net_pin_cap($key) / $load_cap}]
        foreach load $net_loads($key) {
            lassign $load load_name pin_name cap pin
            set piece [expr {$port_sum > 0.0 ? $pin_share * $cap / $port_sum : 0.0}]
            if {[info exists cell_power($load_name)]} {
                set kind [expr {$part($load_name) eq "dummy loads" ? "dummy load pins" : "tree cell pins"}]
            } else {
                set load_master [[sta::sta_to_db_inst [$pin instance]] getMaster]
                set kind [expr {[$load_master isBlock] ? "macro pins" : ([info exists register_pin($pin_name)] ? "register pins" : "other sinks")}]
                set sink_share($name) [expr {$sink_share($name) + $piece}]
            }
            set by_capacitance($kind) [expr {$by_capacitance($kind) + $piece}]
        }

        # The timer's load is its pin and wire capacitance, checked here
        # against the switching power that it gave the net.
        set density [lindex [get_property [lindex $cell_outputs($name) 0] activity] 0]
        if {$density > 0.0 && $share > 1e-6} {
            set implied [expr {$share * 1e-3 / (0.5 * $volts * $volts * $density)}]
            set implied_max [expr {max($implied_max, abs($implied - $load_cap) / $load_cap)}]
        }
    }
}

# ----------------------------------------------------------------------------
# report by part
# ----------------------------------------------------------------------------
proc add_row {table key figures} {
    upvar $table rows
    if {![info exists rows($key)]} {
        set rows($key) {0 0.0 0.0 0.0}
    }
    set rows($key) [lmap total $rows($key) figure $figures {expr {$total + $figure}}]
}

proc print_rows {title table keys} {
    upvar $table rows
    puts [format "%-26s %6s %10s %10s %10s %10s %7s" $title cells "internal" "switching" "leakage" "total mW" share]
    set sum {0 0.0 0.0 0.0}
    foreach key $keys {
        if {![info exists rows($key)]} {
            continue
        }
        lassign $rows($key) count internal switching leakage
        set total [expr {$internal + $switching + $leakage}]
        puts [format "%-26s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" $key $count $internal $switching $leakage \
            $total [expr {100.0 * $total / $::group_total}]]
        set sum [lmap a $sum b $rows($key) {expr {$a + $b}}]
        if {$key eq "sink clock pins"} {
            lset sum 0 [expr {[lindex $sum 0] - $count}]
        }
    }
    lassign $sum count internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    puts [format "%-26s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" sum $count $internal $switching $leakage \
        $total [expr {100.0 * $total / $::group_total}]]
    return $total
}

proc check_sum {what total} {
    if {abs($total - $::group_total) > 1e-3 * $::group_total} {
        fail [format "%s adds up to %.4f mW, the clock group is %.4f mW" $what $total $::group_total]
    }
}

set sink_total 0.0
set sink_count 0
foreach name $clock_cells {
    lassign $cell_power($name) internal switching leakage
    add_row parts $part($name) [list 1 $internal [expr {$switching - $sink_share($name)}] $leakage]
    set sink_total [expr {$sink_total + $sink_share($name)}]
}
foreach key $clock_nets {
    if {[string match pad:* $net_driver($key)]} {
        continue
    }
    foreach load $net_loads($key) {
        if {![info exists cell_power([lindex $load 0])]} {
            incr sink_count
        }
    }
}
set parts(sink\ clock\ pins) [list $sink_count 0.0 $sink_total 0.0]

set levels [lsort -dictionary [lsearch -all -inline [array names parts] "tree level *"]]
set part_keys [list trunk "root gates" "root drive buffers" "second-level gates" "clock muxes" {*}$levels \
    "delay and balance" "dummy loads" "no-output cells" "sink clock pins"]
foreach key [array names parts] {
    if {$key ni $part_keys} {
        fail "part '$key' has no row"
    }
}

puts ""
puts "Clock power of run $run by part. The sink row holds the switching power"
puts "of the register and macro clock pins' capacitance on the nets that feed"
puts "them, which the other rows leave out, and counts the sinks."
check_sum parts [print_rows part parts $part_keys]

# A leaf buffer drives at least one sink, an upper one drives tree cells
# alone.
foreach name $clock_cells {
    if {![regexp {^(trunk|root drive buffers|tree level|delay and balance)} $part($name)]} {
        continue
    }
    set role upper
    set loads 0
    set wire 0.0
    set pins 0.0
    foreach key $cell_nets($name) {
        incr loads [llength $net_loads($key)]
        set wire [expr {$wire + $net_wire_cap($key)}]
        set pins [expr {$pins + $net_pin_cap($key)}]
        foreach load $net_loads($key) {
            if {![info exists cell_power([lindex $load 0])]} {
                set role leaf
            }
        }
    }
    lassign $cell_power($name) internal switching leakage
    set key "$role $cell_master($name)"
    if {![info exists roles($key)]} {
        set roles($key) {0 0 0.0 0.0 0.0 0.0}
    }
    set roles($key) [lmap total $roles($key) figure [list 1 $loads $wire $pins $internal $switching] {expr {$total + $figure}}]
}
puts ""
puts "Buffers and delay cells of run $run by role and master, with the mean"
puts "loads and capacitance of the net that each one drives:"
puts [format "%-30s %6s %6s %9s %9s %10s %10s %10s" "role, master" cells loads "wire pF" "pins pF" internal switching "total mW"]
foreach key [lsort -dictionary [array names roles]] {
    lassign $roles($key) count loads wire pins internal switching
    puts [format "%-30s %6d %6.1f %9.3f %9.3f %10.4f %10.4f %10.4f" $key $count [expr {double($loads) / $count}] \
        [expr {1e12 * $wire / $count}] [expr {1e12 * $pins / $count}] $internal $switching [expr {$internal + $switching}]]
}

# ----------------------------------------------------------------------------
# report by kind
# ----------------------------------------------------------------------------
lassign $group_power internal switching leakage
set pin_cap  0.0
set wire_cap 0.0
set sink_cap 0.0
foreach key $clock_nets {
    if {[string match pad:* $net_driver($key)]} {
        continue
    }
    set pin_cap  [expr {$pin_cap + $net_pin_cap($key)}]
    set wire_cap [expr {$wire_cap + $net_wire_cap($key)}]
}
puts ""
puts "Clock power of run $run by kind, with the switching power split by the"
puts "capacitance that it charges on the nets that clock cells drive:"
puts [format "%-26s %10s %7s" kind mW share]
foreach {kind figure} [list internal $internal leakage $leakage switching $switching] {
    puts [format "%-26s %10.4f %6.1f%%" $kind $figure [expr {100.0 * $figure / $group_total}]]
}
set split 0.0
foreach kind [list wire "tree cell pins" "dummy load pins" {*}$sink_kinds] {
    puts [format "  %-24s %10.4f %6.1f%%" $kind $by_capacitance($kind) [expr {100.0 * $by_capacitance($kind) / $group_total}]]
    set split [expr {$split + $by_capacitance($kind)}]
}
set pad_cap 0.0
foreach key $pad_nets {
    set pad_cap [expr {$pad_cap + $net_pin_cap($key) + $net_wire_cap($key)}]
}
puts [format "clock nets that pads drive  %.3f pF, counted with the pads" [expr {$pad_cap * 1e12}]]
puts [format "capacitance on clock nets  wire %.2f pF, pins %.2f pF (%.0f%% wire)" \
    [expr {$wire_cap * 1e12}] [expr {$pin_cap * 1e12}] [expr {100.0 * $wire_cap / ($wire_cap + $pin_cap)}]]
puts [format "the timer's load agrees with pin plus wire capacitance within %.2f%% on every clock net" [expr {100.0 * $implied_max}]]
if {abs($split - $switching) > 1e-3 * $group_total} {
    fail [format "switching split adds up to %.4f mW, not %.4f mW" $split $switching]
}

# ----------------------------------------------------------------------------
# report by group
# ----------------------------------------------------------------------------
# Sinks belong to the group of the nearest root above them. A sink on the
# trunk or on a pad's net is a free register, or the divider.
foreach name $clock_cells {
    lassign $cell_power($name) internal switching leakage
    add_row by_group $group($name) [list 1 $internal $switching $leakage]
    dict incr group_buffers $group($name) [expr {$part($name) ne "dummy loads" && [is_buffering $name]}]
}
set group_sinks  [dict create]
set group_depths [dict create]
set group_length [dict create]
set group_wire   [dict create]
foreach key $clock_nets {
    set driver $net_driver($key)
    if {[string match pad:* $driver]} {
        set clock [lindex $pad_clock($key) 0]
        set net_group [expr {$clock eq "clk" ? "trunk" : $clock}]
        set depth 0
    } else {
        set net_group $group($driver)
        set depth [depth_of $driver]
    }
    if {$net_length($key) ne ""} {
        dict set group_length $net_group [expr {[dict exists $group_length $net_group] ? [dict get $group_length $net_group] + $net_length($key) : $net_length($key)}]
    }
    dict set group_wire $net_group [expr {([dict exists $group_wire $net_group] ? [dict get $group_wire $net_group] : 0.0) + $net_wire_cap($key)}]
    foreach load $net_loads($key) {
        set load_name [lindex $load 0]
        if {[info exists cell_power($load_name)]} {
            continue
        }
        set sink_group $net_group
        if {[string match u_core/u_clkrst/divider* $load_name]} {
            set sink_group divider
        } elseif {$sink_group eq "trunk"} {
            set sink_group free
        }
        dict incr group_sinks $sink_group
        dict lappend group_depths $sink_group $depth
    }
}

set units [lsort [lmap gate $root_gates {
    expr {[get_full_name [lindex [get_property [lindex $cell_outputs($gate) 0] clocks] 0]] eq "clk" ? [unit_of $gate] : [continue]}
}]]
set group_keys [list trunk {*}$units free divider smp_clk ring_clk "no-output cells"]
foreach key [array names by_group] {
    if {$key ni $group_keys} {
        fail "group '$key' has no row"
    }
}
puts ""
puts "Clock power of run $run by group. Levels are the buffers, inverters and"
puts "delay cells from the group's root (root gate, pad or divided clock mux)"
puts "to each sink, the largest and the median. The divider row holds the"
puts "divider's delay cells, its mux and the sym_clk_div tree. Wire capacitance"
if {$routed_nets > 0} {
    puts "is the timer's, from the [expr {$spef eq "" ? "placement estimate" : "SPEF"}], and wire length that of the routed"
    puts "wires ($routed_nets of [llength $clock_nets] clock nets routed)."
} else {
    puts "is the timer's, from the [expr {$spef eq "" ? "placement estimate" : "SPEF"}]. The database holds no routed wire, so"
    puts "no length is given."
}
puts [format "%-14s %6s %8s %6s %6s %10s %9s %10s %7s" group sinks buffers max median "wire um" "wire pF" "power mW" share]
set total 0.0
foreach key $group_keys {
    if {![info exists by_group($key)] && ![dict exists $group_sinks $key]} {
        continue
    }
    lassign [expr {[info exists by_group($key)] ? $by_group($key) : {0 0.0 0.0 0.0}}] count internal switching leakage
    set power [expr {$internal + $switching + $leakage}]
    set total [expr {$total + $power}]
    set depths [lsort -integer [expr {[dict exists $group_depths $key] ? [dict get $group_depths $key] : {}}]]
    set length [expr {[dict exists $group_length $key] ? [format %.0f [dict get $group_length $key]] : "-"}]
    set wire [expr {[dict exists $group_wire $key] ? [dict get $group_wire $key] * 1e12 : 0.0}]
    puts [format "%-14s %6d %8d %6s %6s %10s %9.3f %10.4f %6.1f%%" $key \
        [expr {[dict exists $group_sinks $key] ? [dict get $group_sinks $key] : 0}] \
        [expr {[dict exists $group_buffers $key] ? [dict get $group_buffers $key] : 0}] \
        [expr {[llength $depths] ? [lindex $depths end] : "-"}] \
        [expr {[llength $depths] ? [lindex $depths [expr {[llength $depths] / 2}]] : "-"}] \
        $length $wire $power [expr {100.0 * $power / $group_total}]]
}
puts [format "%-14s %6s %8s %6s %6s %10s %9s %10.4f %6.1f%%" sum "" "" "" "" "" "" $total [expr {100.0 * $total / $group_total}]]
check_sum groups $total

# ----------------------------------------------------------------------------
# report by master
# ----------------------------------------------------------------------------
foreach name $clock_cells {
    lassign $cell_power($name) internal switching leakage
    add_row masters $cell_master($name) [list 1 $internal $switching $leakage]
}
puts ""
puts "Clock power of run $run by cell master:"
check_sum masters [print_rows master masters [lsort -dictionary [array names masters]]]

# ----------------------------------------------------------------------------
# clock gates
# ----------------------------------------------------------------------------
# A gate's clock runs at its enable's duty, so the power below a gate
# follows that figure. Power below a gate counts the gate itself.
foreach name $clock_cells {
    set below($name) 0.0
}
foreach name $clock_cells {
    set figure [expr [join $cell_power($name) +]]
    set cell $name
    while {$cell ne "" && ![string match pad:* $cell]} {
        if {[is_gate $cell]} {
            set below($cell) [expr {$below($cell) + $figure}]
        }
        if {$cell in $root_gates} {
            break
        }
        set cell [parent_of $cell]
    }
}

proc gate_figures {name} {
    set enable [$::cell_object($name) find_pin GATE]
    set output [lindex $::cell_outputs($name) 0]
    set clock  [lindex [get_property $output clocks] 0]
    set rate   [expr {2.0 / ([get_property $clock period] * 1e-9)}]
    lassign [get_property $output activity] density
    set duty [expr {$enable eq "NULL" ? 0.0 : [lindex [get_property $enable activity] 1]}]
    return [list [get_full_name $clock] $duty [expr {100.0 * $density / $rate}]]
}

puts ""
puts "Root gates of run $run, with the enable's duty, the gated clock's rate"
puts "against its clock, and the clock power from the gate down:"
puts [format "%-14s %-9s %12s %12s %10s" gate clock "enable duty" "clock rate" "below mW"]
foreach gate $root_gates {
    lassign [gate_figures $gate] clock duty rate
    puts [format "%-14s %-9s %12.3f %11.1f%% %10.4f" [unit_of $gate] $clock $duty $rate $below($gate)]
}

puts ""
puts "Second-level gates of run $run by the root group above them, with their"
puts "mean clock rate and the clock power from those gates down:"
puts [format "%-14s %6s %12s %10s" group gates "clock rate" "below mW"]
set second [dict create]
foreach name $clock_cells {
    if {[is_gate $name] && $name ni $root_gates} {
        lassign [gate_figures $name] clock duty rate
        dict lappend second $group($name) [list $rate $below($name) $name]
    }
}
foreach key $group_keys {
    if {![dict exists $second $key]} {
        continue
    }
    set entries [dict get $second $key]
    set rates [lmap entry $entries {lindex $entry 0}]
    set power [expr [join [lmap entry $entries {lindex $entry 1}] +]]
    puts [format "%-14s %6d %11.1f%% %10.4f" $key [llength $entries] [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}] $power]
}

# ----------------------------------------------------------------------------
# what toggles
# ----------------------------------------------------------------------------
set floor_mw 0.05
puts ""
puts "Parts and groups of run $run above $floor_mw mW:"
foreach key $part_keys {
    if {[info exists parts($key)]} {
        set figure [expr {[lindex $parts($key) 1] + [lindex $parts($key) 2] + [lindex $parts($key) 3]}]
        if {$figure > $floor_mw} {
            puts [format "  part  %-22s %9.4f mW" $key $figure]
        }
    }
}
foreach key $group_keys {
    if {[info exists by_group($key)]} {
        set figure [expr {[lindex $by_group($key) 1] + [lindex $by_group($key) 2] + [lindex $by_group($key) 3]}]
        if {$figure > $floor_mw} {
            set why "ungated, at the full clock rate"
            foreach gate $root_gates {
                if {[unit_of $gate] eq $key} {
                    lassign [gate_figures $gate] clock duty rate
                    set why [format "enable duty %.3f, clock at %.1f%%" $duty $rate]
                }
            }
            if {$key eq "smp_clk"} {
                set why "ungated above the sample write gate"
            }
            puts [format "  group %-22s %9.4f mW  %s" $key $figure $why]
        }
    }
}
foreach name $clock_cells {
    if {[is_gate $name] && $name ni $root_gates && $below($name) > $floor_mw} {
        lassign [gate_figures $name] clock duty rate
        puts [format "  gate  %-40s %9.4f mW  below, enable duty %.3f, clock at %.1f%%" $name $below($name) $duty $rate]
    }
}

# ----------------------------------------------------------------------------
# cell listing
# ----------------------------------------------------------------------------
set listing [open $out_dir/clock_cells_$run.tsv w]
puts $listing "# clock cells of run $run, corner $corner, power in mW"
puts $listing "# cell\tmaster\tpart\tgroup\tinternal\tswitching\tleakage\tsink_share"
foreach name $clock_cells {
    puts $listing [join [list $name $cell_master($name) $part($name) $group($name) {*}$cell_power($name) $sink_share($name)] \t]
}
close $listing

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
set text [format "%s clock_mw=%.4f cells_mw=%.4f share=%.1f%% clock_cells=%d" $run $group_total $cells_power \
    [expr {100.0 * $group_total / $cells_power}] [llength $clock_cells]]
if {$estimated} {
    append text " estimated"
}
puts ""
puts "CHECK clock_power PASS $text"
