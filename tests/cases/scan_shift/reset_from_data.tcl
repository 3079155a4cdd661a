# ============================================================================
# reset_from_data.tcl  Scan fault: a flop reset by shifted data
# ============================================================================

# The reset pin of the 100th flop of chain 1 is moved to the Q of the flop
# before it, as a domain reset taken from a ring register bit without the
# test-mode substitution would be. The shift check must see the flop
# cleared while the chains shift.
read_db $::env(BAD_IN_ODB)
set block [ord::get_db_block]

# chain 1 from its scan input, through buffers and inverters on the links
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
        } elseif {[string match sg13g2_inv_* $master]} {
            set output [$inst findITerm Y]
        }
        if {$output ne ""} {
            set found [next_flop [$output getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set net [[[$block findInst u_pad_smp_data_1] findITerm p2c] getNet]
set previous ""
for {set index 0} {$index < 100} {incr index} {
    set flop [next_flop $net]
    if {$flop eq ""} {
        puts "BAD FAIL chain 1 ends before flop $index"
        exit 1
    }
    if {$index < 99} {
        set previous $flop
    }
    set net [[$flop findITerm Q] getNet]
}

set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect [[$previous findITerm Q] getNet]
puts "BAD reset of [$flop getName] now follows the Q of [$previous getName]"

write_db $::env(BAD_OUT_ODB)
write_verilog $::env(BAD_OUT_NETLIST)
