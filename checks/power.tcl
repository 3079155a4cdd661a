# ============================================================================
# power.tcl  Standard-cell power of the full, idle and partial runs
# ============================================================================

set design       $::env(LAYOUT_ODB)
set out_dir      $::env(CHECK_OUT)
set activity_dir $::env(ACTIVITY_DIR)
set runs         {workload idle partial}
set units        {u_smp_in u_xform u_dec u_resid u_out u_seq u_ring u_mbist u_clkrst}

# ----------------------------------------------------------------------------
# one run
# ----------------------------------------------------------------------------
# Each run is timed in a session of its own, so that no pin keeps the
# activity of another run.
if {[info exists ::env(POWER_RUN)]} {
    set run    $::env(POWER_RUN)
    set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
    set sdc    $::env(POWER_SDC)
    set spef   [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]

    foreach file [list $design $sdc] {
        if {![file exists $file]} {
            puts "POWER $run FAIL no file $file"
            exit 1
        }
    }
    source [file join [file dirname [info script]] kit_liberty.tcl]
    source [file join [file dirname [info script]] gated_clocks.tcl]
    read_db $design
    # POWER_SRAM_AS_SHIPPED reads the kit's SRAM views unchanged, a bad input
    # of the check.
    set power_views [expr {[info exists ::env(POWER_SRAM_AS_SHIPPED)] ? "" : "$out_dir/$run/liberty"}]
    set libraries [read_kit_liberty $corner $power_views]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "corner      $corner"
    puts "database    $design"
    puts "liberty     [join [lmap file $libraries {file tail $file}] {, }]"

    # The figures rest on extracted wires, so a run without them fails.
    if {$spef eq "" || ![file exists $spef]} {
        puts "POWER $run FAIL no parasitics '$spef'"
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
        puts "POWER $run FAIL parasitic annotation report not understood"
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
        puts "POWER $run FAIL [llength $missing] drivers without parasitics, $partial partly without, first [lindex $missing 0]"
        exit 1
    }

    # activity of the run's window
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    if {[catch {exec $python [file join [file dirname [info script]] activity_window.py] \
            $activity_dir/$run.json $out_dir} prepared]} {
        puts $prepared
        puts "POWER $run FAIL activity could not be prepared"
        exit 1
    }
    puts $prepared
    if {![regexp {^activity (vcd|saif) (\S+) (\S+) (\S+) (\S+)} [lindex [split $prepared \n] end] -> kind file scope start end]} {
        puts "POWER $run FAIL activity line not understood"
        exit 1
    }
    if {$kind eq "vcd"} {
        read_vcd -scope $scope $file
    } else {
        read_saif -scope $scope $file
    }

    # Few annotated pins would leave the figure to default activities. The
    # clock network is left out of the dump by design (netlist_prep.py), and
    # its pins take the pulses of their clock gates (gated_clocks.tcl), so
    # they take no default and count on neither side. So do
    # the pins of antenna diodes and bond pads, which have no power of their
    # own. Every other pin without activity counts against the floor.
    set min_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED_PCT)] ? $::env(POWER_MIN_ANNOTATED_PCT) : 95.0}]
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {(?m)^\s*(vcd|saif)\s+(\d+)\s*$} $annotation -> source annotated]
        || ![regexp {(?m)^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]
        || ![regexp {(?s)Unannotated pins:\s*\n(.*)$} $annotation -> listing]} {
        puts $annotation
        puts "POWER $run FAIL activity annotation report not understood"
        exit 1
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
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                puts "POWER $run FAIL unannotated pin '$name' not found"
                exit 1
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
        puts "POWER $run FAIL [expr {$clock_pins + $passive_pins + [llength $missing_pins]}] unannotated pins listed, $unannotated counted"
        exit 1
    }
    set counted [expr {$annotated + [llength $missing_pins]}]
    set annotated_pct [expr {$counted > 0 ? 100.0 * $annotated / $counted : 0.0}]
    puts "annotation  $annotated pins from the dump, [llength $missing_pins] without activity\
          (first: [lrange $missing_pins 0 4]); $clock_pins clock-network pins take their clocks'\
          activity, $passive_pins diode and bond-pad pins have no power"

    # ------------------------------------------------------------------------
    # gated clocks
    # ------------------------------------------------------------------------
    if {$kind ne "vcd"} {
        puts "POWER $run FAIL the clock gates' pulses are counted from a VCD, and this run has $kind"
        exit 1
    }
    file mkdir $out_dir/$run
    if {[catch {gated_clock_activity $file $scope $start $end $out_dir/$run} gated]} {
        puts "POWER $run FAIL clock gate activity: $gated"
        exit 1
    }
    set window [expr {double($end - $start)}]
    set shown ""
    set shown_gap 0.0
    dict for {gate row} $gated {
        lassign $row parent source_edges count before after
        if {$parent ne "-" && $count > 0 && $after - $before > $shown_gap} {
            set shown $gate
            set shown_gap [expr {$after - $before}]
        }
    }
    puts [format "gated       %d clock gates, pulses from the dump, table %s" [dict size $gated] $out_dir/$run/gated_clocks.txt]

    # One second-level gate is shown beside its unit's gate, and a register
    # clock pin below it must take the counted pulses through the tree.
    if {$shown ne ""} {
        lassign [dict get $gated $shown] parent source_edges count before after
        set parent_count [lindex [dict get $gated $parent] 2]
        set leaf [gated_leaf_pin $shown]
        if {$leaf eq ""} {
            puts "POWER $run FAIL no register clock pin found below clock gate $shown"
            exit 1
        }
        set leaf_pulses [expr {0.5e-9 * [lindex [get_property [get_pins $leaf] activity] 0] * $window}]
        puts [format "GATE %s %s parent=%s cycles=%d parent_pulses=%d pulses=%d timer_product=%.0f leaf=%s leaf_pulses=%.0f" \
            $run $shown $parent $source_edges $parent_count $count [expr {0.5 * $before * $window}] $leaf $leaf_pulses]
        if {abs($leaf_pulses - $count) > 0.005 * $count + 1.0} {
            puts "POWER $run FAIL register clock pin $leaf takes [format %.0f $leaf_pulses] pulses, its gate $shown $count"
            exit 1
        }
    }

    # The groups are total, sequential, combinational, clock, macro and pad,
    # each as internal, switching, leakage and total power in watts. The
    # clock group holds the cells whose outputs are all on the clock
    # network: tree buffers, clock gates and the test clock muxes.
    report_power -digits 4
    set groups [sta::design_power [sta::cmd_scene]]

    if {[llength $groups] != 24} {
        puts "POWER $run FAIL design power has [llength $groups] figures, not 24"
        exit 1
    }
    foreach {name index} {total 3 sequential 7 combinational 11 clock 15 macro 19 pad 23} {
        set power($name) [expr {1000.0 * [lindex $groups $index]}]
    }
    set cells [expr {$power(sequential) + $power(combinational) + $power(clock)}]
    if {abs($cells + $power(macro) + $power(pad) - $power(total)) > 1e-4 * $power(total)} {
        puts "POWER $run FAIL groups do not add up to the total"
        exit 1
    }

    # ------------------------------------------------------------------------
    # standard cells by unit
    # ------------------------------------------------------------------------
    # A cell belongs to the unit named second in its path (u_core/u_dec/...).
    # The clock tree's buffers are named at the top by the tree tools
    # (clkbuf, clkload, delaybuf, root_drive). The rest are the flow's repair
    # and hold buffers named at the top, the glue and tie cells of mud_core,
    # and the leakage of fill, decap and antenna cells. Macros and pads are
    # left out of the split, and pads out of the instance file.
    set groups_by_unit [concat $units clock_tree rest]
    foreach unit $groups_by_unit {
        set unit_power($unit) 0.0
    }
    set instances [open $out_dir/${run}_instances.tsv w]
    puts $instances "# instance power (W) of run $run, corner $corner"
    puts $instances "# database $design"
    puts $instances "# parasitics $spef"
    puts $instances "# window_ns $start-$end"
    regexp {_(\d+)p(\d+)V_} [dict get $kit_corners $corner stdcell] -> volts_whole volts_fraction
    puts $instances "# volts $volts_whole.$volts_fraction"
    foreach cell [get_cells *] {
        set inst   [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set name   [$inst getName]
        set watts  [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        if {[$master isPad]} {
            continue
        }
        if {$watts > 0.0} {
            puts $instances "$name\t$watts"
        }
        if {[$master isBlock]} {
            continue
        }
        if {![regexp {^u_core/(u_\w+)/} $name -> unit] || $unit ni $units} {
            set unit [expr {[regexp {^(clkbuf|clkload|delaybuf|root_drive)_} $name] ? "clock_tree" : "rest"}]
        }
        set unit_power($unit) [expr {$unit_power($unit) + 1000.0 * $watts}]
    }
    close $instances
    set unit_sum 0.0
    foreach unit $groups_by_unit {
        set unit_sum [expr {$unit_sum + $unit_power($unit)}]
        puts [format "UNIT %s %s %.4f" $run $unit $unit_power($unit)]
    }
    if {abs($unit_sum - $cells) > 1e-3 * $cells} {
        puts [format "POWER %s FAIL units add up to %.4f mW, not the %.4f mW of the cells" $run $unit_sum $cells]
        exit 1
    }

    set line [format "POWER %s cells_mw=%.4f clock_mw=%.4f macro_mw=%.4f pad_mw=%.4f total_mw=%.4f annotated=%.1f%% window_ns=%s-%s" \
        $run $cells $power(clock) $power(macro) $power(pad) $power(total) $annotated_pct $start $end]
    if {$annotated_pct < $min_annotated} {
        puts "$line"
        puts "POWER $run FAIL [format %.1f $annotated_pct]% of pins annotated, below $min_annotated%"
        exit 1
    }

    # Every pin must have taken its activity from the dump, a clock or a
    # counted clock gate. A pin of unknown origin is left at no activity.
    set unknown {}
    foreach pin [get_pins -hierarchical *] {
        if {[lindex [get_property $pin activity] 2] eq "unknown"} {
            lappend unknown [get_full_name $pin]
        }
    }
    if {[llength $unknown] > 0} {
        puts "POWER $run FAIL [llength $unknown] pins of unknown activity, first [lindex $unknown 0]"
        exit 1
    }
    puts $line
    exit 0
}

# ----------------------------------------------------------------------------
# all runs
# ----------------------------------------------------------------------------
file mkdir $out_dir
set idle_max    [expr {[info exists ::env(POWER_IDLE_MAX_PCT)] ? $::env(POWER_IDLE_MAX_PCT) : 15.0}]
set partial_max [expr {[info exists ::env(POWER_PARTIAL_MAX_PCT)] ? $::env(POWER_PARTIAL_MAX_PCT) : 35.0}]
set openroad    [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set failures    {}

foreach run $runs {
    set ::env(POWER_RUN) $run
    set status [catch {exec $openroad -no_init -exit -threads [ord::thread_count] [info script] \
        >& $out_dir/power_$run.log} message]
    unset ::env(POWER_RUN)
    set log [read [set handle [open $out_dir/power_$run.log]]]
    close $handle
    set found [regexp -line {^POWER (\S+) cells_mw=(\S+) clock_mw=(\S+) macro_mw=(\S+) pad_mw=(\S+) total_mw=(\S+) annotated=(\S+) window_ns=(\S+)$} \
        $log -> name cells($run) clock($run) macro($run) pad($run) total($run) annotated($run) window($run)]
    foreach line [split $log \n] {
        if {[regexp {^(POWER|corner|database|liberty|parasitics|activity|gated|GATE|UNIT) } $line]} {
            puts $line
        }
        if {[regexp {^UNIT \S+ (\S+) (\S+)$} $line -> unit figure]} {
            set unit_power($run,$unit) $figure
        }
    }
    if {$status || !$found} {
        lappend failures "$run: no power figure, see $out_dir/power_$run.log"
    }
}

# ----------------------------------------------------------------------------
# figures and ratios
# ----------------------------------------------------------------------------
if {[llength $failures] == 0} {
    puts ""
    puts "Standard-cell power of each run, with the clock network's share and the"
    puts "macros and pads beside it:"
    puts [format "%-10s %11s %11s %11s %11s %12s %10s" run "cells (mW)" "clock" "macros (mW)" "pads (mW)" "of full load" annotated]
    foreach run $runs {
        set share($run) [expr {$cells(workload) > 0.0 ? 100.0 * $cells($run) / $cells(workload) : 0.0}]
        set clock_share [expr {$cells($run) > 0.0 ? 100.0 * $clock($run) / $cells($run) : 0.0}]
        puts [format "%-10s %11.3f %10.1f%% %11.3f %11.3f %11.1f%% %10s" \
            $run $cells($run) $clock_share $macro($run) $pad($run) $share($run) $annotated($run)]
    }

    puts ""
    puts "Standard-cell power by unit (mW):"
    puts [format "%-10s %11s %11s %11s" unit {*}$runs]
    foreach unit [concat $units clock_tree rest] {
        set row [format "%-10s" $unit]
        foreach run $runs {
            append row [format " %11.3f" [expr {[info exists unit_power($run,$unit)] ? $unit_power($run,$unit) : 0.0}]]
        }
        puts $row
    }

    puts ""
    puts [format "idle against full load:    %5.1f%% (limit %.1f%%)" $share(idle) $idle_max]
    puts [format "partial against full load: %5.1f%% (limit %.1f%%)" $share(partial) $partial_max]
    if {$cells(workload) <= 0.0} {
        lappend failures "full-load standard-cell power is zero"
    }
    if {$share(idle) > $idle_max} {
        lappend failures [format "idle is %.1f%% of full load, above %.1f%%" $share(idle) $idle_max]
    }
    if {$share(partial) > $partial_max} {
        lappend failures [format "partial load is %.1f%% of full load, above %.1f%%" $share(partial) $partial_max]
    }
}

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------
if {[info exists share(partial)]} {
    set figures [format "workload_mw=%.3f idle_mw=%.3f partial_mw=%.3f idle=%.1f%% partial=%.1f%%" \
        $cells(workload) $cells(idle) $cells(partial) $share(idle) $share(partial)]
} else {
    set figures ""
}
foreach text $failures {
    puts "FAIL: $text"
}
if {[llength $failures]} {
    puts "CHECK power FAIL $figures misses=[llength $failures]"
    exit 1
}
puts "CHECK power PASS $figures"
