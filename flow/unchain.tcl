# ============================================================================
# unchain.tcl  Strip the resizer's chains of single rebuffers
# ============================================================================

# Setup repair strings dozens of unit buffers in series on some paths that
# it then fails to close, such as the regeneration sums into the port
# registers, where a chain of 35 added 3.9 ns. Buffers that drive only
# another such buffer, or are driven by one, go again. The list is never
# empty when remove_buffers runs, since an empty one strips every buffer.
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
    puts "Unchain: [llength $names] chained rebuffers removed"
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}
