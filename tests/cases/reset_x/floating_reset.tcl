# ============================================================================
# floating_reset.tcl  Reset fault: the sym_valid flop without reset
# ============================================================================

# The reset pin of the flop that drives sym_valid is left unconnected, so
# that flop keeps an unknown value through reset.
read_db $::env(BAD_IN_ODB)
set block [ord::get_db_block]

# driver of the pad's input, back through buffers
set net [[[$block findInst u_pad_sym_valid] findITerm c2p] getNet]
set flop ""
for {set step 0} {$step < 16 && $flop eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    if {[$driver findITerm RESET_B] ne "NULL"} {
        set flop $driver
    } elseif {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    } else {
        break
    }
}
if {$flop eq ""} {
    puts "BAD FAIL no flop found behind sym_valid"
    exit 1
}

[$flop findITerm RESET_B] disconnect
puts "BAD reset pin of [$flop getName] left unconnected"

write_verilog $::env(BAD_OUT_NETLIST)
