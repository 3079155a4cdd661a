# ============================================================================
# clock_balance.tcl  Divided clock mux and root-gate latencies after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# divided clock mux
# ----------------------------------------------------------------------------
# The tree builder splits the divider's net between gates and registers by
# cloning its mux, a clone known by its divider and select inputs, since
# the test clock input joins the tree. sym_clk_div is defined on the mux's
# own output, so the clone's loads go back to that output and the clone is
# removed.
set mux [$block findInst u_core/u_clkrst/u_sym_clk_mux/u_mux]
if {$mux eq "NULL"} {
    utl::error FLW 960 "no divided clock mux u_core/u_clkrst/u_sym_clk_mux/u_mux"
}
set mux_inputs [lmap pin {A0 S} {[$mux findITerm $pin] getNet}]
set mux_net    [[$mux findITerm X] getNet]
foreach inst [$block getInsts] {
    if {$inst eq $mux || [$inst getMaster] ne [$mux getMaster]} {
        continue
    }
    if {[lmap pin {A0 S} {[$inst findITerm $pin] getNet}] ne $mux_inputs} {
        continue
    }
    set clone_net [[$inst findITerm X] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $mux_net
        }
    }
    puts "Clock: clone [$inst getName] of the divided clock mux merged back"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
}

# ----------------------------------------------------------------------------
# root gate drive
# ----------------------------------------------------------------------------
# A root gate is a unit-strength cell, and the builder starts each unit's
# trunk far from it, so each gate gets a strong buffer beside it to drive
# that wire.
set drive_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
    if {![string match u_core/u_clkrst/u_gate_*/u_gate [$inst getName]]} {
        continue
    }
    set gclk [$inst findITerm GCLK]
    set trunk [$gclk getNet]
    if {$trunk eq "NULL"} {
        continue
    }
    set unit   [lindex [split [$inst getName] /] 2]
    set buffer [odb::dbInst_create $block $drive_master root_drive_$unit]
    set stub   [odb::dbNet_create $block root_drive_net_$unit]
    $stub setSigType CLOCK
    $gclk disconnect
    $gclk connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $trunk
    lassign [$inst getLocation] x y
    $buffer setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# long upper nets
# ----------------------------------------------------------------------------
# An upper tree buffer whose net spans more than 200 um drives the wire to
# the next level at the full rate of every sink below it; as sg13g2_buf_8
# it took up to 0.34 ns a hop on the decision unit's way to its far
# registers (trial t11). Such buffers, about 250, become sg13g2_buf_16.
# With those over 300 um upsized (112), the core clock's mean insertion
# came to 3.24 ns at the tree stage, with those over 200 um (252) to
# 3.21 ns and the group means within 0.08 ns, for 3% more clock power
# (trials t14, t15; without, 3.44 ns in trial t12).
set strong [[ord::get_db] findMaster sg13g2_buf_16]
set upsized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} {
        continue
    }
    set x [$inst findITerm X]
    if {$x eq "NULL" || [$x getNet] eq "NULL" || [[$x getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set xs {}
    set ys {}
    set upper 0
    foreach iterm [[$x getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        lappend xs $px
        lappend ys $py
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set upper 1
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$upper && $span > 200} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "Clock: $upsized upper buffers on nets over 200 um made sg13g2_buf_16"

# ----------------------------------------------------------------------------
# balance
# ----------------------------------------------------------------------------
# The branches and then the groups are balanced (clock_branch.tcl,
# clock_group.tcl) on the parasitics that CLOCK_BALANCE_ON names (cts.mk).
#
# placement: placement parasitics, with cells taken out again where a
# branch overshoots. On run r020 this met every group target at the tree
# stage and missed five once routed, since the clock nets round the macro
# column route 2 to 2.5 times their bounding box, which a Steiner tree
# over the macros cannot see (run record "r020 the clock tree of
# specification 8.4 built end to end").
#
# global_route: a global route of the whole design, rerouted incrementally
# after each pass. A global route of r020's tree-stage database read its
# routed group means within 0.06 ns and the core clock's mean insertion
# within 0.03 ns. The tree is unbalanced until here, so cells are only
# added: the global router holds every net, and taking a cell out while it
# does stops the session. Every group is then raised to the working-store
# group, whose routed nets are the longest (trial t19: core clock mean
# 3.86 ns on global routes, against 3.61 ns routed for r020), which the
# shift mode's output paths cannot afford yet. The routing stage routes
# again from scratch.
set balance_on [expr {[info exists ::env(CLOCK_BALANCE_ON)] ? $::env(CLOCK_BALANCE_ON) : "placement"}]
if {$balance_on eq "global_route"} {
    # the copies, moved leaf buffers and sized buffers are legalised first,
    # or the router finds no access to their pins (DRT-0073)
    detailed_placement
    source [file join [file dirname [info script]] grt_layers.tcl]
    pin_access
    global_route -congestion_iterations 30 -allow_congestion
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    global_route -start_incremental
    proc clock_estimate {} {
        global_route -end_incremental -allow_congestion -congestion_iterations 5
        estimate_parasitics -global_routing
        global_route -start_incremental
    }
    set ::clock_add_only 1
} elseif {$balance_on eq "placement"} {
    proc clock_estimate {} {
        estimate_parasitics -placement
    }
    set ::clock_add_only 0
} else {
    utl::error FLW 961 "CLOCK_BALANCE_ON is $balance_on, not placement or global_route"
}
source [file join [file dirname [info script]] clock_branch.tcl]
source [file join [file dirname [info script]] clock_group.tcl]
if {$balance_on eq "global_route"} {
    global_route -end_incremental -allow_congestion -congestion_iterations 5
}
