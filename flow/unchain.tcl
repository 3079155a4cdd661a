# ============================================================================
# unchain.tcl  Strip the resizer's chains of single rebuffers
# ============================================================================

# Setup repair strings dozens of unit buffers in series on some paths that
# it then fails to close, such as the regeneration sums into the port
# registers, where a chain of 35 added 3.9 ns. Buffers that drive only
# another such buffer, or are driven by one, go again.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] != 2} {
            continue
        }
        set chained 0
        foreach iterm [concat [$input getITerms] [$output getITerms]] {
            if {[$iterm getInst] ne $inst && [string match *rebuffer* [[$iterm getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }

    # Only cells found by name go to remove_buffers, since a name that
    # matches nothing, or an empty list, makes it strip every buffer.
    # Escaped hierarchical names are skipped.
    set cells {}
    foreach name $names {
        set cell [get_cells -quiet $name]
        if {[llength $cell] == 1} {
            lappend cells $cell
        }
    }
    puts "Unchain: [llength $names] chained rebuffers, [llength $cells] removed"
    if {[llength $cells]} {
        remove_buffers {*}$cells
    }
}
